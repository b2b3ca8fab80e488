# Early SRAM clocks

# A buffer or inverter of the clock tree, which the walk up from an SRAM may pass
proc tree_cell_input {inst} {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} { return "" }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  return $input
}

proc pin_arrival {inst pin} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]/$pin
  return [get_property [get_pins $name] arrival_max_rise]
}

# Mean clock arrival at the flops that capture the SRAM's read data
proc read_register_arrival {sram} {
  set arrivals {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} { lappend arrivals [pin_arrival [$load getInst] CLK] }
    }
  }
  if {![llength $arrivals]} { error "sram clock: no flop captures the read data of [$sram getName]" }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Nets of the same polarity above an SRAM's leaf on its branch, lowest first
proc branch_taps {sram} {
  set leaf [[$sram findITerm A_CLK] getNet]
  set taps {}
  set net $leaf
  set inversions 0
  while {$net ne "NULL"} {
    if {$inversions % 2 == 0 && $net ne $leaf} { lappend taps $net }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [tree_cell_input [$driver getInst]]
    if {$input eq ""} break
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { incr inversions }
    set net [$input getNet]
  }
  return $taps
}

# Drive the new buffer from a tap, placed beside the tap's driver so that the long wire to the SRAM hangs on the
# buffer's own net and not on the tree's
proc move_tap {buffer tap} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $tap
  set driver [$tap getFirstOutput]
  if {$driver ne "NULL"} {
    $buffer setLocation {*}[[$driver getInst] getLocation]
  }
}

# Take each SRAM's clock pin off its leaf and drive it from a new buffer on a net higher up the same branch. Of the
# taps whose lead over the read data's capture flops is at least minimum ns, the one nearest target is kept, as the
# placed tree times it with the buffer in place. The read path then starts that much earlier, which the address,
# data and control setup of the SRAM can give up. Leaves left without loads are taken out.
proc advance_sram_clocks {master target minimum buffer} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  estimate_parasitics -placement
  set count 0
  set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
  foreach sram $srams {
    set clock_pin [$sram findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set taps [branch_taps $sram]
    set reference [read_register_arrival $sram]
    set balanced [expr {$reference - [pin_arrival $sram A_CLK]}]

    # Move the pin onto a buffer of its own
    set name sram_clock_$count
    set new_net [odb::dbNet_create $block $name]
    $new_net setSigType CLOCK
    set new_buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$new_buffer findITerm X] connect $new_net
    $clock_pin disconnect
    $clock_pin connect $new_net
    $new_buffer setPlacementStatus PLACED

    # Time each tap from the leaf up, until one leads by the target
    set tried {}
    foreach tap $taps {
      move_tap $new_buffer $tap
      estimate_parasitics -placement
      set lead [expr {[read_register_arrival $sram] - [pin_arrival $sram A_CLK]}]
      lappend tried [list $tap $lead]
      if {$lead >= $target} break
    }
    if {![llength $tried]} { error "sram clock: no tap above the leaf of [$sram getName]" }
    set enough [lmap entry $tried { expr {[lindex $entry 1] >= $minimum ? $entry : [continue]} }]
    if {[llength $enough]} {
      set chosen [lrange [lindex [lsort -real -index 0 [lmap entry $enough { list [expr {abs([lindex $entry 1] - $target)}] {*}$entry }]] 0] 1 end]
    } else {
      set chosen [lindex [lsort -real -decreasing -index 1 $tried] 0]
    }
    lassign $chosen tap lead
    move_tap $new_buffer $tap
    puts [format "sram clock: %s from %s, %.3f ns ahead of its read flops (%.3f on the balanced leaf), taps tried %s" \
      [$sram getName] [$tap getName] $lead $balanced [join [lmap entry $tried { format %.3f [lindex $entry 1] }] ", "]]
    incr count

    # Take out leaf cells that now drive nothing
    set net $leaf
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set input [tree_cell_input $cell]
      if {$input eq ""} break
      set up [$input getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set net $up
    }
  }
  puts "sram clock: $count SRAM clock pins moved to early taps"
  estimate_parasitics -placement
}
