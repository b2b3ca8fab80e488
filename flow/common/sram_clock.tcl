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

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  return [pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
}

# Take each SRAM's clock pin off its leaf and drive it from a new buffer on a net higher up the same branch, the
# deepest one of the same polarity whose arrival plus the new buffer's delay lies at least advance ns before the
# pin's arrival from the balanced tree. The read path then starts that much earlier, which the address and control
# setup of the SRAM can give up. Leaves left without loads are taken out.
proc advance_sram_clocks {master advance buffer buffer_delay} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  estimate_parasitics -placement
  set count 0
  set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
  foreach inst $srams {
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set target [expr {[pin_arrival $inst A_CLK] - $advance}]

    # Walk up the branch
    set net $leaf
    set inversions 0
    set tap ""
    while {$net ne "NULL"} {
      if {$inversions % 2 == 0 && $net ne $leaf && [driver_arrival $net] + $buffer_delay <= $target} {
        set tap $net
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set input [tree_cell_input [$driver getInst]]
      if {$input eq ""} break
      if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { incr inversions }
      set net [$input getNet]
    }
    if {$tap eq ""} {
      puts "sram clock: no net on the branch of [$inst getName] is $advance ns early, left on its leaf"
      continue
    }

    # Drive the pin from a buffer beside it
    set name sram_clock_$count
    set new_net [odb::dbNet_create $block $name]
    $new_net setSigType CLOCK
    set new_buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$new_buffer findITerm A] connect $tap
    [$new_buffer findITerm X] connect $new_net
    $clock_pin disconnect
    $clock_pin connect $new_net
    lassign [$clock_pin getAvgXY] found x y
    $new_buffer setLocation $x [expr {$y - [ord::microns_to_dbu 10.0]}]
    $new_buffer setPlacementStatus PLACED
    puts [format "sram clock: %s from %s, %.3f ns on its leaf, tap at %.3f ns" [$inst getName] [$tap getName] \
      [expr {$target + $advance}] [driver_arrival $tap]]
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
