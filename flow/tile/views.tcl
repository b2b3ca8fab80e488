# Tile views

source $::env(ROOT)/flow/common/kit.tcl
set build $::env(TILE_BUILD)
set views $build/views
set view $::env(VIEW)
set_thread_count $::env(THREADS)
file mkdir $views

read_db $build/final.odb

# Write the abstract, every layer in use closed over the tile
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/ctp_tile.lef

    # Drop the TopMetal1 obstruction, so that the top's straps can lie on the tile's supply pins
    set abstract [open $views/ctp_tile.lef]
    set lines [split [read $abstract] \n]
    close $abstract
    set kept {}
    set in_obs 0
    set skip 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER (\S+)} $line -> layer]} { set skip [expr {$layer eq "TopMetal1"}] }
        if {$in_obs && [string trim $line] eq "END"} { set in_obs 0; set skip 0 }
        if {!$skip} { lappend kept $line }
    }
    set abstract [open $views/ctp_tile.lef w]
    puts -nonewline $abstract [join $kept \n]
    close $abstract
    puts "views: $views/ctp_tile.lef"
    exit
}

# Read the constraints without their driving cells, which would enter every arc of the model
read_kit_libs $view
set source [open $::env(TILE_SDC)]
set filtered $views/ctp_tile_$view.sdc
set copy [open $filtered w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# Write the timing model of this corner on the extracted wires
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name ctp_tile_$view $views/ctp_tile_$view.lib
puts "views: $views/ctp_tile_$view.lib"
