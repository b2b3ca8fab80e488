# Tile views

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/common/views.tcl
set build $::env(TILE_BUILD)
set views $build/views
set view $::env(VIEW)
set_thread_count $::env(THREADS)
file mkdir $views

read_db $build/final.odb

# Write the abstract, every layer in use closed over the tile but TopMetal1, where the top's straps lie on the pins
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$tile_name.lef
    drop_obstruction_layer $views/$tile_name.lef TopMetal1
    puts "views: $views/$tile_name.lef"
    exit
}

# Read this corner alone, and the constraints without their driving cells
read_kit_libs $view
set filtered $views/${tile_name}_$view.sdc
copy_sdc_without_driving_cells $::env(TILE_SDC) $filtered
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# Write the timing model of this corner on the parasitics that the sign-off extracts
read_spef $build/parasitics/final_$view.spef
write_timing_model -library_name ${tile_name}_$view $views/${tile_name}_$view.lib
puts "views: $views/${tile_name}_$view.lib"
