# Tile pins

# Port groups from north to south, each bus from bit 0
set pin_groups {
    {clk rst_n scan_en scan_in scan_out}
    {win_valid win_engine win_index win_tag win_data}
    {cfg_valid cfg_write cfg_broadcast cfg_engine cfg_addr cfg_data cfg_tag}
    {rec_valid rec_data}
}

# Collect the bits of each port by query
set bits {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend bits $base [list $index $name]
    } else {
        dict lappend bits $name [list 0 $name]
    }
}
set order {}
foreach group $pin_groups {
    set names {}
    foreach base $group {
        if {![dict exists $bits $base]} {
            error "pins: the netlist has no port $base"
        }
        foreach bit [lsort -integer -index 0 [dict get $bits $base]] {
            lappend names [lindex $bit 1]
        }
        dict unset bits $base
    }
    lappend order $names
}
if {[dict size $bits]} {
    error "pins: ports outside every group: [dict keys $bits]"
}

# Centre the pin column on the tile
set count [llength [concat {*}$order]]
set span [expr {($count - [llength $order]) * $pin_pitch + ([llength $order] - 1) * $pin_group_gap}]
set y [expr {round(($tile_height + $span) / 2 / 0.42) * 0.42}]
set x [expr {$tile_width - 0.5}]

# Place each pin on a track of the east edge
file mkdir $build/reports
set report [open $build/reports/pins.txt w]
puts $report "pin layer x y"
foreach names $order {
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        puts $report [format "%s %s %.3f %.3f" $name $pin_layer \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set y [expr {$y - $pin_pitch}]
    }
    set y [expr {$y + $pin_pitch - $pin_group_gap}]
}
close $report
puts "pins: $count pins on the east edge, [format %.1f $span] um from [format %.2f [expr {$y + $pin_group_gap}]] um up"
