# ctp_top pin order

# List the bits of a port, scalar or bus, lowest index first
proc port_bits {block name} {
  set scalar [$block findBTerm $name]
  if {$scalar ne "NULL"} { return [list $name] }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} { error "pins: no port $name" }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Hub order along the south edge, west to east
set pin_groups {
  {sum_valid sum_data}
  {fit_valid fit_ready fit_data}
  {smp_valid smp_sof smp_type smp_cell smp_data}
  {clk rst_n scan_en scan_in scan_out}
}
set pin_order {}
foreach group $pin_groups {
  set names {}
  foreach port $group { lappend names {*}[port_bits $block $port] }
  lappend pin_order $names
}

# Check that every port is in the order
set ordered [concat {*}$pin_order]
set all_ports [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength $ordered] != [llength $all_ports]} {
  error "pins: [llength $ordered] ports in the order, [llength $all_ports] in the design"
}

# Spread the pins over the spine on Metal2 tracks, a gap between groups
set group_gap 8
set track 0.48
set slots [expr {[llength $ordered] - 1 + $group_gap * ([llength $pin_order] - 1)}]
# Keep the full block's pitch in both products, so that the hub's connector fits either
set pin_margin 20.0
set pin_pitch 2.88
if {$slots * $pin_pitch > $spine_width - 2 * $pin_margin} {
  error "pins: [llength $ordered] ports at $pin_pitch um do not fit the spine"
}
set first_pin [expr {round(($spine_left + ($spine_width - $slots * $pin_pitch) / 2) / $track) * $track}]
puts [format "pins: %d ports at a pitch of %.2f um from x = %.2f um" [llength $ordered] $pin_pitch $first_pin]

# Place the pins
set slot 0
foreach names $pin_order {
  foreach name $names {
    set x [expr {$first_pin + $slot * $pin_pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.5] -pin_size {0.20 1.00}
    incr slot
  }
  incr slot $group_gap
}

# Print the positions
foreach names $pin_order {
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    puts [format "pins: %-14s x %8.2f um" $name $x]
  }
}
