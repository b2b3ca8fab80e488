# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Count the logic cells of the synthesized netlist, without buffers and ties
set netlist [open $spare_netlist]
set logic_cells [llength [lsearch -all -inline -not -regexp \
    [regexp -all -inline -line {^\s*sg13g2_\w+} [read $netlist]] {sg13g2_(buf|tie)}]]
close $netlist
set spare_target [expr {round(0.01 * $logic_cells)}]

# Find the row under a point, leaving out the boxes that the level keeps free of spares
if {![info exists spare_keepout]} {
    set spare_keepout {}
}
set row_boxes [lmap row $rows { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row }]
proc row_at {x y} {
    foreach box $::spare_keepout {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return NULL }
    }
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1 row
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $row }
    }
    return NULL
}

# Lay one group out along the row under a point, its inputs held low by ties of at most 8 loads each
set spare_records {}
set spare_tie_nets {}
set spare_counts [dict create]
set spare_groups 0
proc add_spare_group {masters x y region} {
    set group $::spare_groups
    incr ::spare_groups
    set row [row_at $x $y]
    set box [$row getBBox]
    set pins {}
    set cells {}
    foreach name $masters {
        set master [$::db findMaster $name]
        set kind [regsub {_\d+$} [regsub {^sg13g2_} $name {}] {}]
        dict incr ::spare_counts $kind
        set inst [odb::dbInst_create $::block $master "spare_${kind}_[expr {[dict get $::spare_counts $kind] - 1}]"]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                lappend pins [$inst findITerm [$mterm getName]]
            }
        }
        lappend cells $inst
        lappend ::spare_records [list [$inst getName] $kind $name $group $region]
    }
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        dict incr ::spare_counts tielo
        set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] "spare_tielo_[expr {[dict get $::spare_counts tielo] - 1}]"]
        set net [odb::dbNet_create $::block "[$tie getName]_net"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $pins $first [expr {$first + 7}]] {
            $iterm connect $net
        }
        set cells [linsert $cells [expr {[llength $cells] / 2}] $tie]
        lappend ::spare_records [list [$tie getName] tielo sg13g2_tielo $group $region]
        lappend ::spare_tie_nets [$net getName]
    }

    # Centre the group on the point, on the row's sites
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $::site_width * $::site_width}]
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
}

# Place the groups of each unit that is likely to change where its named cells lie, in equal slices of a
# serpentine over bands of rows
set unit_cells 0
foreach {region prefixes groups} $spare_units {
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lassign [$inst getLocation] x y
                if {[row_at $x $y] eq "NULL"} break
                set band [expr {$y / (4 * $row_height)}]
                lappend members [list $band [expr {$band % 2 ? -$x : $x}] $x $y]
                break
            }
        }
    }
    if {![llength $members]} {
        error "spares: no cell of $region ([join $prefixes {, }]) on a row open to spares"
    }
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    for {set slice 0} {$slice < $groups} {incr slice} {
        set middle [expr {int(([llength $members] * (2 * $slice + 1)) / (2 * $groups))}]
        lassign [lindex $members $middle] band order x y
        add_spare_group $spare_unit_group $x $y $region
        incr unit_cells [llength $spare_unit_group]
    }
    puts "spares: $groups groups at $region, among [llength $members] of its cells"
}

# Place the groups at points that the level names, such as corridors that the grid would miss
if {![info exists spare_points]} {
    set spare_points {}
}
foreach {region point} $spare_points {
    if {[row_at {*}$point] eq "NULL"} { error "spares: the point of $region lies on no row open to spares" }
    add_spare_group $spare_grid_group {*}$point $region
    incr unit_cells [llength $spare_grid_group]
}
if {[llength $spare_points]} {
    puts "spares: [expr {[llength $spare_points] / 2}] groups at named points"
}

# Spread the other groups on a grid over the rows, narrowing the pitch until enough of its points fall on a row.
# Every such point gets a group, so the count can end a group or two above the target.
set grid_groups [expr {max(0, int(ceil(double($spare_target - $unit_cells) / [llength $spare_grid_group])))}]
set row_area 0.0
set west Inf
set south Inf
set east -Inf
set north -Inf
foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    set west [expr {min($west, [$box xMin])}]
    set south [expr {min($south, [$box yMin])}]
    set east [expr {max($east, [$box xMax])}]
    set north [expr {max($north, [$box yMax])}]
}
set pitch [expr {sqrt($row_area / max(1, $grid_groups))}]
set points {}
while {$grid_groups && [llength $points] < $grid_groups} {
    set points {}
    set columns [expr {max(1, int(($east - $west) / $pitch))}]
    set lines [expr {max(1, int(($north - $south) / $pitch))}]
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($west + ($column + 0.5) * ($east - $west) / $columns)}]
            set y [expr {round($south + ($line + 0.5) * ($north - $south) / $lines)}]
            if {[row_at $x $y] ne "NULL"} { lappend points [list $x $y] }
        }
    }
    set pitch [expr {0.98 * $pitch}]
}
foreach point $points {
    add_spare_group $spare_grid_group {*}$point grid
}
puts [format "spares: %d groups on a grid of about %.0f um, for %d planned" [llength $points] \
    [expr {$pitch / 0.98 / $dbu}] $grid_groups]

# Connect the supplies, and keep repair and the tree builder off the spares
global_connect
set_dont_touch [get_cells [lmap record $spare_records { lindex $record 0 }]]
set_dont_touch [get_nets $spare_tie_nets]
set spare_logic [llength [lmap record $spare_records { if {[lindex $record 1] eq "tielo"} continue; set record }]]
puts [format "spares: %d cells and %d ties for a target of %d, 1%% of %d logic cells (%.2f%%)" $spare_logic \
    [dict get $spare_counts tielo] $spare_target $logic_cells [expr {100.0 * $spare_logic / $logic_cells}]]

# List each spare with its place after legalization
proc write_spare_report {path} {
    file mkdir [file dirname $path]
    set report [open $path w]
    puts $report [format "%-8s %-20s %-18s %10s %10s %5s %-5s %s" kind name master x y group kept region]
    foreach record $::spare_records {
        lassign $record name kind master group region
        set inst [$::block findInst $name]
        set box [$inst getBBox]
        puts $report [format "%-8s %-20s %-18s %10.2f %10.2f %5d %-5s %s" $kind $name [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] $group \
            [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $region]
    }
    close $report
}
