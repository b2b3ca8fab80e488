# ctp_top views

source $::env(ROOT)/flow/common/kit.tcl
set out $::env(TOP_BUILD)
set views $out/views
set view $::env(VIEW)
set_thread_count $::env(THREADS)
file mkdir $views

read_db $out/final.odb

# Write the abstract without its TopMetal1 obstruction, so that the chip's straps can land on the supply pins
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/ctp_top.lef
  set abstract [open $views/ctp_top.lef]
  set lines [split [read $abstract] \n]
  close $abstract
  set kept {}
  set obstruction 0
  set dropped 0
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} { set obstruction 1 }
    if {$obstruction && [regexp {^LAYER (\S+)} $word -> layer]} { set dropped [expr {$layer eq "TopMetal1"}] }
    if {$obstruction && $word eq "END"} { set obstruction 0; set dropped 0 }
    if {!$dropped} { lappend kept $line }
  }
  set abstract [open $views/ctp_top.lef w]
  puts -nonewline $abstract [join $kept \n]
  close $abstract
  puts "views: $views/ctp_top.lef"
  exit
}

# Read this corner alone, the tile by its own view of it
read_kit_libs $view
read_liberty [file dirname $::env(TILE_LIB)]/ctp_tile_$view.lib

# Read the constraints without their driving cells, which would enter every arc of the model
set source [open $::env(TOP_SDC)]
set filtered $views/ctp_top_$view.sdc
set copy [open $filtered w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# Write the timing model of this corner on the extracted wires
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name ctp_top_$view $views/ctp_top_$view.lib
puts "views: $views/ctp_top_$view.lib"
