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

# Lead of an SRAM's clock over its read flops, on the parasitics in use
proc sram_lead {sram} {
  expr {[read_register_arrival $sram] - [pin_arrival $sram A_CLK]}
}

# Lead of an SRAM's BIST clock pin over its read flops, and whether the pin shares A_CLK's net. The lead is empty
# where no clock reaches the pin.
proc sram_bist_clock {sram} {
  set net [[$sram findITerm A_BIST_CLK] getNet]
  set shared [expr {$net ne "NULL" && $net eq [[$sram findITerm A_CLK] getNet]}]
  set arrival [pin_arrival $sram A_BIST_CLK]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} { return [list "" $shared] }
  list [expr {[read_register_arrival $sram] - $arrival}] $shared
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

# Take each SRAM's A_BIST_CLK off the clock net that it shares with A_CLK while the tree is built, since the tree
# builder gave the BIST clock pins of an SRAM pair a leaf buffer of their own. Returns the SRAMs whose pin was taken.
proc detach_bist_clocks {master} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set pin [$inst findITerm A_BIST_CLK]
    if {[$pin getNet] eq "NULL" || [$pin getNet] ne [[$inst findITerm A_CLK] getNet]} continue
    $pin disconnect
    lappend detached $inst
  }
  puts "sram clock: [llength $detached] BIST clock pins kept out of the tree"
  return $detached
}

# Join each detached A_BIST_CLK to the leaf of its A_CLK
proc attach_bist_clocks {srams} {
  foreach sram $srams {
    [$sram findITerm A_BIST_CLK] connect [[$sram findITerm A_CLK] getNet]
  }
  puts "sram clock: [llength $srams] BIST clock pins joined to the leaves of their A_CLK"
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
# data and control setup of the SRAM can give up. A_BIST_CLK goes along where it shares the leaf, because the macro
# clocks from it during a test and must see the same edge. Leaves left without loads are taken out.
proc advance_sram_clocks {master target minimum buffer} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  estimate_parasitics -placement
  set count 0
  set bist_count 0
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
    set bist_pin [$sram findITerm A_BIST_CLK]
    if {[$bist_pin getNet] eq $leaf} {
      $bist_pin disconnect
      $bist_pin connect $new_net
      incr bist_count
    } else {
      puts "sram clock: A_BIST_CLK of [$sram getName] is not on the leaf of its A_CLK and stays where it is"
    }

    # Time each tap from the leaf up, until one leads by the target
    set tried {}
    foreach tap $taps {
      move_tap $new_buffer $tap
      estimate_parasitics -placement
      set lead [sram_lead $sram]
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
  puts "sram clock: $count SRAM clock pins moved to early taps, $bist_count BIST clock pins with them"
  estimate_parasitics -placement
}

proc pin_slew {inst pin} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]/$pin
  return [get_property [get_pins $name] slew_max_rise]
}

# Arrival at the driver of a tree net, or nothing for a net that a port drives
proc tap_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  pin_arrival [$driver getInst] [[$driver getMTerm] getName]
}

# The buffer that drives an SRAM's clock pins and nothing else
proc sram_clock_driver {sram} {
  set net [[$sram findITerm A_CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set others {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[$iterm getInst] ne $sram || [[$iterm getMTerm] getName] ni {A_CLK A_BIST_CLK}} { lappend others $iterm }
    }
  }
  if {$driver eq "NULL" || [tree_cell_input [$driver getInst]] eq "" || [llength $others]} {
    error "sram clock: [$sram getName] has no clock buffer of its own"
  }
  return [$driver getInst]
}

# Nets of the same polarity below a tap, down to depth tree cells. Other SRAMs' buffers are passed over, so that no
# SRAM is clocked from another's pin net.
proc lower_taps {tap depth} {
  set taps {}
  set front [list [list $tap 0]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [string match sram_clock_* [$cell getName]] || [tree_cell_input $cell] eq ""} continue
        set output [[$cell getFirstOutput] getNet]
        if {$output eq "NULL"} continue
        set parity [expr {($inversions + [string match sg13g2_inv_* [[$cell getMaster] getName]]) % 2}]
        if {!$parity} { lappend taps $output }
        lappend next [list $output $parity]
      }
    }
    set front $next
  }
  return $taps
}

# Distance from a net's driver to an SRAM's clock pin, in database units
proc tap_distance {net sram} {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
  expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

# Time an SRAM's clock on the parasitics in use, for retap_sram_clock: the read flops, the stage from the tap's
# driver to the pin, the pin's slew, and the arrival at each tap above and below, the lower ones nearest the SRAM
# first and count at most
proc sram_tap_timing {sram depth count} {
  set tap [[[sram_clock_driver $sram] findITerm A] getNet]
  set tap_time [tap_arrival $tap]
  if {$tap_time eq ""} { error "sram clock: the tap of [$sram getName] has no driving cell" }
  set lower [lsort -integer -index 0 [lmap net [lower_taps $tap $depth] { list [tap_distance $net $sram] $net }]]
  set taps [dict create]
  foreach net [concat [branch_taps $sram] [lmap entry [lrange $lower 0 [expr {$count - 1}]] { lindex $entry 1 }]] {
    set arrival [tap_arrival $net]
    if {$arrival ne ""} { dict set taps $net $arrival }
  }
  dict create flops [read_register_arrival $sram] stage [expr {[pin_arrival $sram A_CLK] - $tap_time}] \
    slew [pin_slew $sram A_CLK] taps $taps
}

# Move an SRAM's clock buffer to the tap and size whose lead lies in the window nearest its middle, with the pin's
# slew within max_slew. The read flops and the tree above each tap keep the arrivals of sram_tap_timing, while the
# new stage from the tap to the pin is timed on placement estimates, scaled by what the present stage takes on the
# parasitics of sram_tap_timing against the estimates. Returns the choice with its expected lead and slew.
proc retap_sram_clock {sram timing window max_slew masters} {
  lassign $window lowest highest
  set middle [expr {($lowest + $highest) / 2.0}]
  set buffer [sram_clock_driver $sram]
  set tap [[$buffer findITerm A] getNet]
  set master [[$buffer getMaster] getName]
  set location [$buffer getLocation]

  # Time every tap and size on placement estimates
  estimate_parasitics -placement
  set scale [expr {[dict get $timing stage] / ([pin_arrival $sram A_CLK] - [tap_arrival $tap])}]
  set slew_scale [expr {[dict get $timing slew] / [pin_slew $sram A_CLK]}]
  set choices {}
  dict for {net arrival} [dict get $timing taps] {
    move_tap $buffer $net
    foreach size $masters {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set lead [expr {[dict get $timing flops] - $arrival - $scale * ([pin_arrival $sram A_CLK] - [tap_arrival $net])}]
      lappend choices [list $net $size $lead [expr {$slew_scale * [pin_slew $sram A_CLK]}]]
    }
  }

  # Keep the choice nearest the middle, inside the window and within the slew where there is one, next inside the
  # window, and else the nearest, from which the next pass starts
  set ranked [lsort -real -index 0 [lmap choice $choices {
    lassign $choice net size lead slew
    set outside [expr {$lead < $lowest || $lead > $highest}]
    list [expr {20.0 * $outside + 10.0 * (!$outside && $slew > $max_slew) + abs($lead - $middle)}] {*}$choice
  }]]
  lassign [lindex $ranked 0] rank net size lead slew
  move_tap $buffer $net
  $buffer swapMaster [[ord::get_db] findMaster $size]
  if {$net eq $tap} {
    $buffer setLocation {*}$location
  }
  puts [format "sram clock: %s from %s (%s), lead %.3f ns and slew %.3f ns expected, %d choices timed (was %s, %s)" \
    [$sram getName] [$net getName] $size $lead $slew [llength $choices] [$tap getName] $master]
  list $net $size $lead $slew
}
