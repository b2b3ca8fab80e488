# Views of a routed level

# Drop one layer's obstruction from an abstract, so that the level above can draw its straps on the supply pins
proc drop_obstruction_layer {lef drop_layer} {
  set abstract [open $lef]
  set lines [split [read $abstract] \n]
  close $abstract
  set kept {}
  set obstruction 0
  set dropped 0
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} { set obstruction 1 }
    if {$obstruction && [regexp {^LAYER (\S+)} $word -> layer]} { set dropped [expr {$layer eq $drop_layer}] }
    if {$obstruction && $word eq "END"} { set obstruction 0; set dropped 0 }
    if {!$dropped} { lappend kept $line }
  }
  set abstract [open $lef w]
  puts -nonewline $abstract [join $kept \n]
  close $abstract
}

# Copy constraints without their driving cells, which would enter every arc of a timing model
proc copy_sdc_without_driving_cells {source target} {
  set input [open $source]
  set output [open $target w]
  foreach line [split [read $input] \n] {
    if {![string match "set_driving_cell *" $line]} { puts $output $line }
  }
  close $input
  close $output
}
