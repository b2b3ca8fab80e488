# ctp_top views

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/common/views.tcl
set out $::env(TOP_BUILD)
set views $out/views
set view $::env(VIEW)
set_thread_count $::env(THREADS)
file mkdir $views

read_db $out/final.odb

# Write the abstract without its TopMetal1 obstruction, so that the chip's straps can land on the supply pins
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_name.lef
  drop_obstruction_layer $views/$top_name.lef TopMetal1
  puts "views: $views/$top_name.lef"
  exit
}

# Read this corner alone, the tile by its own view of it, and the constraints without their driving cells
read_kit_libs $view
read_liberty [file dirname $::env(TILE_LIB)]/${tile_name}_$view.lib
set filtered $views/${top_name}_$view.sdc
copy_sdc_without_driving_cells $::env(TOP_SDC) $filtered
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# Write the timing model of this corner on the parasitics that the sign-off extracts
read_spef $out/parasitics/final_$view.spef
write_timing_model -library_name ${top_name}_$view $views/${top_name}_$view.lib
puts "views: $views/${top_name}_$view.lib"
