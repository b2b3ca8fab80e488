# Floorplan and scan check

set root $::env(ROOT)
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "placed"}]
set failed 0

# Print one verdict and count the failures
proc verdict {name pass figure} {
    if {!$pass} { incr ::failed }
    puts [format "%s %-28s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
}

# Run one check, so that an error inside it is a failure of that check and the rest still run
proc check {name body} {
    puts "check: $name"
    if {[catch {uplevel 1 $body} result]} {
        verdict $name 0 "could not run: [lindex [split $result \n] 0]"
        return
    }
    verdict $name {*}$result
}

# Give a length in um
proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDefUnits]}
}

# Read the views and the placed design
source $root/flow/common/kit.tcl
set views [list $tech_lef $cell_lef {*}[lmap macro $macros { file join $sram_dir lef $macro.lef }]]
if {$level eq "top"} {
    lappend views $::env(TILE_LEF)
}
foreach file [list {*}$views $def] {
    if {![file readable $file]} {
        verdict read 0 "missing $file"
        exit 1
    }
}
puts "check: reading $def"
foreach lef $views {
    read_lef $lef
}
read_def $def
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set design [expr {$level eq "tile" ? $tile_name : $top_name}]
if {$block eq "NULL" || [$block getName] ne $design} {
    verdict read 0 "$def does not hold $design"
    exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set site_width [um [[[lindex $rows 0] getSite] getWidth]]

# Sort the instances into cells, SRAMs and tiles. Fill and decap cells hold no logic and are left out, so that a
# final layout can be checked as well.
set cells {}
set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::tile_name} {
        lappend tiles $inst
    } elseif {$master in $macros} {
        lappend srams $inst
    } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}
set srams [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $srams]
set spares [lmap inst $cells { if {![string match spare_* [$inst getName]]} continue; set inst }]
set spare_set [dict create {*}[concat {*}[lmap inst $spares { list $inst 1 }]]]

# Split the spare gates into used and free. A spare whose output drives a net with loads has been taken by a
# metal-only ECO and counts as logic from then on. The spare ties stay with the free spares.
set used {}
set free {}
foreach inst $spares {
    set taken 0
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set taken 1 }
        }
    }
    lappend [expr {$taken ? "used" : "free"}] $inst
}
set free_set [dict create {*}[concat {*}[lmap inst $free { list $inst 1 }]]]
puts [format "check: %s, %d cells, %d of them spares (%d used), %d SRAMs, %d tiles" [$block getName] [llength $cells] \
    [llength $spares] [llength $used] [llength $srams] [llength $tiles]]

# Sum the area of instances
proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    return $area
}

# List the cells that reach into a box grown by a halo
proc cells_within {box halo_x halo_y} {
    set dbu [$::block getDefUnits]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    set found {}
    foreach inst $::cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Find the side that an SRAM's signal pins face
proc pin_side {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        return [expr {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax] ? "south" : "north"}]
    }
    error "[$inst getName] has no signal pin"
}

# Check that the SRAMs, south to north, form facing pairs with the orientations that give it
proc facing_pairs {count} {
    set sides [lmap inst $::srams { pin_side $inst }]
    set orients [lmap inst $::srams { $inst getOrient }]
    set pass [expr {[llength $::srams] == $count && $sides eq [lrepeat [expr {$count / 2}] north south]
        && $orients eq [lrepeat [expr {$count / 2}] MX R0]}]
    list $pass "south to north [join $orients /], pins facing [join $sides /]"
}

# Count the signal pins off an edge of the die, and those on layers outside a range
proc pins_on_edge {edge lowest highest} {
    set die $::die
    set off {}
    set layers {}
    set wrong {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                lappend layers [$layer getName]
                set level [$layer getRoutingLevel]
                if {$level < [[$::tech findLayer $lowest] getRoutingLevel] || $level > [[$::tech findLayer $highest] getRoutingLevel]} {
                    lappend wrong "[$bterm getName] on [$layer getName]"
                }
                set on [dict get [list \
                    east [expr {[$box xMax] == [$die xMax]}] \
                    south [expr {[$box yMin] == [$die yMin]}]] $edge]
                if {!$on} { lappend off [$bterm getName] }
            }
        }
    }
    list [lsort -unique $off] [lsort -unique $layers] $wrong
}

# List the signal pins west to east, or north to south
proc pins_along {axis} {
    set places {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set at [expr {$axis eq "x" ? [$box xMin] + [$box xMax] : -([$box yMin] + [$box yMax])}]
        lappend places [list $at [$bterm getName]]
    }
    lmap place [lsort -integer -index 0 $places] { lindex $place 1 }
}

# Expand port groups into the expected pin order
proc expected_order {groups} {
    set order {}
    foreach port [concat {*}$groups] {
        if {[$::block findBTerm $port] ne "NULL"} {
            lappend order $port
            continue
        }
        set bits {}
        foreach bterm [$::block getBTerms] {
            if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $port} {
                lappend bits [list $index [$bterm getName]]
            }
        }
        if {![llength $bits]} { error "the design has no port $port" }
        lappend order {*}[lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    }
    return $order
}

# Compare a pin order with the expected one, giving the first difference
proc order_verdict {found expected} {
    if {$found eq $expected} {
        return [list 1 "[llength $found] pins, [lindex $found 0] to [lindex $found end]"]
    }
    for {set i 0} {$i < max([llength $found], [llength $expected])} {incr i} {
        if {[lindex $found $i] ne [lindex $expected $i]} break
    }
    list 0 "[llength $found] pins, position [expr {$i + 1}] holds [lindex $found $i] where [lindex $expected $i] belongs"
}

# Find every shape on one layer: special wires, pins, signal wires and the shapes of the macros in use
proc shapes_on {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { error "the technology has no layer $name" }
    set found {}
    foreach net [$::block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox getTechLayer] eq $layer} { lappend found "[$net getName] special wire" }
            }
        }
        if {$name in [wire_layers $net]} { lappend found "[$net getName] wire" }
    }
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} { lappend found "[$bterm getName] pin" }
            }
        }
    }
    foreach master [lsort -unique [lmap inst [concat $::srams $::tiles] { $inst getMaster }]] {
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer} { lappend found "[$master getName] obstruction" }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} { lappend found "[$master getName] pin [$mterm getName]" }
                }
            }
        }
    }
    lsort -unique $found
}

# List the layers of a net's routed wire, vias by their upper layer
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[[$decoder getTechVia] getTopLayer] getName]
        }
    }
    lsort -unique $layers
}

# Check that the supply pins lie on one layer only
proc supply_pins_on {name} {
    set layers {}
    set count 0
    foreach net {VDD VSS} {
        set bterm [$::block findBTerm $net]
        if {$bterm eq "NULL"} { error "no $net pin" }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
                incr count
            }
        }
    }
    set layers [lsort -unique $layers]
    list [expr {$count > 0 && $layers eq [list $name]}] "$count VDD and VSS pin shapes on [join $layers {, }]"
}

# Check the signal layers of pins and wires against the highest routing layer
proc signal_layers_below {highest} {
    set limit [[$::tech findLayer $highest] getRoutingLevel]
    set above {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend above "[$bterm getName] pin" }
            }
        }
    }
    set wired 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        incr wired
        foreach name [wire_layers $net] {
            if {[[$::tech findLayer $name] getRoutingLevel] > $limit} { lappend above "[$net getName] wire on $name" }
        }
    }
    list $above $wired
}

# Follow a net through buffers, inverters and hold delay cells to the input pins and output ports it reaches, each
# with its inversion
proc loads_of {net} {
    set loads {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName] -> kind]} {
                lappend loads [list pin $iterm $inverted]
                continue
            }
            set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$output ne "NULL" && ![dict exists $seen $output]} {
                dict set seen $output 1
                lappend queue [list $output [expr {$inverted ^ ($kind eq "inv")}]]
            }
        }
    }
    return $loads
}

# Walk one chain from scan_in[j] to scan_out[j], counting the flops of this level and the tiles crossed
proc walk_chain {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set crossed {}
    while 1 {
        if {$net eq "NULL"} { return [list $flops $crossed "ends on an unconnected pin"] }
        set next {}
        foreach load [loads_of $net] {
            lassign $load kind item
            if {$kind eq "port" && $item eq "scan_out\[$chain\]"} { return [list $flops $crossed ""] }
            if {$kind ne "pin"} continue
            set pin [[$item getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend next [list flop [$item getInst]]
            } elseif {[[[$item getInst] getMaster] getName] eq $::tile_name && [string match "scan_in*" $pin]} {
                lappend next [list tile $item]
            }
        }
        if {[llength $next] == 0} { return [list $flops $crossed "stops at net [$net getName]"] }
        if {[llength $next] > 1} { return [list $flops $crossed "forks at net [$net getName]"] }
        lassign [lindex $next 0] kind item
        if {$kind eq "tile"} {
            set inst [$item getInst]
            regexp {\[(\d+)\]$} [[$item getMTerm] getName] -> tile_chain
            lappend crossed "[$inst getName]:$tile_chain"
            set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
        } else {
            if {[dict exists $::on_chain $item]} { return [list $flops $crossed "loops at [$item getName]"] }
            dict set ::on_chain $item $chain
            incr flops
            set net [[$item findITerm Q] getNet]
        }
    }
}

# Walk every chain and check lengths, cover and the scan enable
proc scan_checks {prefix chains} {
    source $::root/flow/common/scan_twins.tcl
    set ::on_chain [dict create]
    set flops {}
    set plain {}
    foreach inst $::cells {
        if {[dict exists $::free_set $inst]} continue
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        } elseif {[dict exists $scan_twins $master] || [string match "sg13g2_*df*" $master]} {
            lappend plain $inst
        }
    }

    check "$prefix scan chains" {
        set lengths {}
        set broken {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            lassign [walk_chain $chain] length crossed fault
            lappend lengths $length
            set through [expr {[llength $crossed] ? " through [join $crossed {, }]" : ""}]
            puts "check: chain $chain scan_in\[$chain\]$through, $length flops [expr {$fault eq "" ? "-> scan_out\[$chain\]" : $fault}]"
            if {$fault ne ""} { lappend broken $chain }
        }
        set summary "[llength $broken] of $chains chains do not reach their scan_out"
        if {$prefix eq "top" && [llength $broken]} {
            append summary ", the top's chains are not stitched"
        }
        list [expr {[llength $broken] == 0}] $summary
    }

    check "$prefix chain lengths" {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
        set pass [expr {$longest > 0 && $spread <= 2.0}]
        set figure [format "%d to %d flops, spread %.2f%% (limit 2%%)" $shortest $longest $spread]

        # Compare with the lengths that the flow logged, where a log is given
        if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
            set log [open $::env(CHECK_CHAINS)]
            set logged [dict create]
            foreach line [split [read $log] \n] {
                if {[regexp {^scan: chain (\d+) .* -> (\d+) flops -> } $line -> chain count]} { dict set logged $chain $count }
            }
            close $log
            set differ {}
            for {set chain 0} {$chain < $chains} {incr chain} {
                set count [expr {[dict exists $logged $chain] ? [dict get $logged $chain] : "none"}]
                if {$count ne [lindex $lengths $chain]} { lappend differ "chain $chain walks [lindex $lengths $chain], logged $count" }
            }
            if {[llength $differ] || [dict size $logged] != $chains} { set pass 0 }
            append figure [format ", %d of %d differ from %s%s" [llength $differ] $chains [file tail $::env(CHECK_CHAINS)] \
                [expr {[llength $differ] ? " ([lindex $differ 0])" : ""}]]
        }
        list $pass $figure
    }

    check "$prefix scan flops" {
        set missing [llength [lmap flop $flops { if {[dict exists $::on_chain $flop]} continue; set flop }]]
        list [expr {[llength $plain] == 0 && $missing == 0 && [llength $flops] > 0}] \
            "[llength $flops] scan flops, $missing off every chain, [llength $plain] flops without scan"
    }

    check "$prefix scan enable" {
        set enable [[$::block findBTerm scan_en] getNet]
        set reached [dict create]
        foreach load [loads_of $enable] {
            lassign $load kind item inverted
            if {$kind eq "pin"} { dict set reached $item $inverted }
        }
        set pins 0
        set wrong {}
        foreach inst $::cells {
            set sce [$inst findITerm SCE]
            if {$sce eq "NULL" || [dict exists $::free_set $inst]} continue
            incr pins
            if {![dict exists $reached $sce] || [dict get $reached $sce]} { lappend wrong [$inst getName] }
        }
        list [expr {$pins > 0 && ![llength $wrong]}] \
            "$pins SCE pins, [llength $wrong] not driven by scan_en[expr {[llength $wrong] ? " (first [lindex $wrong 0])" : ""}]"
    }
}

# Give the centre of an instance
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the distance from a point to the nearest of a list of places
proc nearest {places x y} {
    set distance Inf
    foreach place $places {
        lassign $place px py
        set distance [expr {min($distance, hypot($px - $x, $py - $y))}]
    }
    return $distance
}

# List the input and output pins of an instance's logic
proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne $direction || [$mterm getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

# Name the driver of a net, an input port or an instance, or give nothing for an undriven net
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

# Trace a net back through buffers, inverters, hold delay cells and clock gates to the input port that drives it
proc source_port {net} {
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
                set next [[$inst findITerm A] getNet]
            } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
                set next [[$inst findITerm CLK] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Hold the spares to their rule. The free spares are about 1% of the logic cells (0.8 to 1.2%), in groups of the
# given kinds, with each input held by a spare tie of at most 8 loads and each output open, so that no clock or
# scan chain reaches them. The spare report lists each one as kept from repair and the tree builder, which the DEF
# cannot show. Every logic cell has a free spare of each gate kind within the given radius, and each unit likely to
# change has its planned groups within 40 um of its named cells.
#
# A spare whose output drives a net with loads was used by a metal-only ECO. It counts as logic, in utilization and
# in the logic count, and must have every input on a driven net that no spare tie drives. A used spare flop must be
# on a chain, have its SCE reached by scan_en and its CLK on the clock tree from clk. Once spares are used, a tie
# may be left without loads.
proc spare_checks {prefix kinds units radius} {
    set path [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "[file dirname $::def]/reports/spares.txt"}]
    set listed [dict create]
    set used_set [dict create {*}[concat {*}[lmap inst $::used { list $inst 1 }]]]

    check "$prefix spare count" {
        set report [open $path]
        foreach line [lrange [split [read $report] \n] 1 end] {
            if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> kind name master group kept region]} {
                dict set listed $name [list $kind $master $group $kept $region]
            }
        }
        close $report
        set logic [llength [lmap inst $::cells {
            if {[dict exists $::free_set $inst] || [regexp {^sg13g2_(buf|dlygate|tie|antenna)} [[$inst getMaster] getName]]} continue
            set inst
        }]]
        set gates [lmap inst $::free { if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue; set inst }]
        set share [expr {100.0 * [llength $gates] / max(1, $logic)}]
        set found [dict create]
        set wrong {}
        foreach inst $::spares {
            set name [$inst getName]
            dict set found $name 1
            if {![dict exists $listed $name] || [lindex [dict get $listed $name] 1] ne [[$inst getMaster] getName]} {
                lappend wrong $name
            }
        }
        set missing [lmap name [dict keys $listed] { if {[dict exists $found $name]} continue; set name }]
        set present [lmap name [dict keys $found] { regsub {^spare_(\w+)_\d+$} $name {\1} }]
        set absent [lmap kind $kinds { if {$kind in $present} continue; set kind }]

        # Print the used and free spares of each kind
        set used_names [lmap inst $::used { $inst getName }]
        set free_names [lmap inst $gates { $inst getName }]
        foreach kind $kinds {
            puts [format "check: spare %-8s %3d used, %3d free" $kind \
                [llength [lsearch -all -glob $used_names "spare_${kind}_*"]] [llength [lsearch -all -glob $free_names "spare_${kind}_*"]]]
        }

        list [expr {$share >= 0.8 && $share <= 1.2 && ![llength $missing] && ![llength $wrong] && ![llength $absent]}] \
            [format "%d free spare cells and %d ties, %.2f%% of %d logic cells with %d used spares (0.8 to 1.2%%), %d listed spares missing%s, %d not as listed, kinds %s missing" \
                [llength $gates] [expr {[llength $::free] - [llength $gates]}] $share $logic [llength $::used] [llength $missing] \
                [expr {[llength $missing] ? " ([lindex $missing 0])" : ""}] [llength $wrong] \
                [expr {[llength $absent] ? [join $absent {, }] : "none"}]]
    }

    check "$prefix spare ties" {
        set loose {}
        set held {}
        set crowded {}
        set clocks 0
        set inputs 0
        foreach inst $::spares {
            set name [$inst getName]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
                set loads [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]}]
                set strangers [lmap iterm $loads { if {[dict exists $::spare_set [$iterm getInst]]} continue; set iterm }]
                set bare [expr {![llength $loads] && ![llength $::used]}]
                if {$bare || [llength $loads] > 8 || [llength $strangers] || ($net ne "NULL" && [llength [$net getBTerms]])} {
                    lappend crowded $name
                }
                continue
            }
            foreach iterm [signal_pins $inst INPUT] {
                set driver [driver_of [$iterm getNet]]
                set tied [string match spare_tie* $driver]
                if {[dict exists $used_set $inst]} {
                    incr inputs
                    if {$driver eq "" || $tied} { lappend held "$name/[[$iterm getMTerm] getName]" }
                    continue
                }
                if {!$tied} { lappend loose "$name/[[$iterm getMTerm] getName]" }
                if {[[$iterm getMTerm] getName] eq "CLK" && $tied} { incr clocks }
            }
        }
        list [expr {![llength $loose] && ![llength $held] && ![llength $crowded]}] \
            [format "%d free spare inputs not on a spare tie%s, %d ties without 1 to 8 spare loads%s, %d clock pins tied, %d of %d inputs of used spares on a spare tie or undriven%s" \
                [llength $loose] [expr {[llength $loose] ? " ([lindex $loose 0])" : ""}] \
                [llength $crowded] [expr {[llength $crowded] ? " ([lindex $crowded 0])" : ""}] $clocks \
                [llength $held] $inputs [expr {[llength $held] ? " ([lindex $held 0])" : ""}]]
    }

    check "$prefix spare scan" {
        set reached [dict create]
        foreach load [loads_of [[$::block findBTerm scan_en] getNet]] {
            lassign $load kind item inverted
            if {$kind eq "pin"} { dict set reached $item $inverted }
        }
        set flops 0
        set chained {}
        set enabled {}
        set used_flops 0
        set faults {}
        foreach inst $::spares {
            set sce [$inst findITerm SCE]
            if {$sce eq "NULL"} continue
            set name [$inst getName]
            if {![dict exists $used_set $inst]} {
                incr flops
                if {[dict exists $::on_chain $inst]} { lappend chained $name }
                if {[dict exists $reached $sce]} { lappend enabled $name }
                continue
            }
            incr used_flops
            if {![dict exists $::on_chain $inst]} { lappend faults "$name off every chain" }
            if {![dict exists $reached $sce] || [dict get $reached $sce]} { lappend faults "$name SCE not on scan_en" }
            if {[source_port [[$inst findITerm CLK] getNet]] ne "clk"} { lappend faults "$name CLK off the clock tree" }
        }
        list [expr {![llength $chained] && ![llength $enabled] && ![llength $faults]}] \
            [format "%d free spare flops, %d on a chain%s, %d reached by scan_en, %d used spare flops, %d faults%s" \
                $flops [llength $chained] [expr {[llength $chained] ? " ([lindex $chained 0])" : ""}] [llength $enabled] \
                $used_flops [llength $faults] [expr {[llength $faults] ? " ([lindex $faults 0])" : ""}]]
    }

    check "$prefix spare keep" {
        set loose {}
        set off {}
        foreach inst $::spares {
            if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend off [$inst getName] }
            if {[dict exists $listed [$inst getName]] && [lindex [dict get $listed [$inst getName]] 3] ne "yes"} {
                lappend loose [$inst getName]
            }
        }
        list [expr {![llength $loose] && ![llength $off] && [dict size $listed]}] \
            "[dict size $listed] spares listed in [file tail $path], [llength $loose] not kept from repair, [llength $off] not placed"
    }

    check "$prefix spare regions" {
        # Measure from the logic in 20 um squares to the nearest free spare of each gate kind
        set step [expr {20 * [$::block getDefUnits]}]
        set squares [dict create]
        foreach inst $::cells {
            if {[dict exists $::free_set $inst]} continue
            lassign [centre $inst] x y
            dict set squares [list [expr {$x / $step}] [expr {$y / $step}]] 1
        }
        set worst 0
        set farthest {}
        foreach kind [lsearch -all -inline -not $kinds sdfrbpq] {
            set places [lmap inst $::free { if {![string match "spare_${kind}_*" [$inst getName]]} continue; centre $inst }]
            if {![llength $places]} { error "no spare $kind" }
            foreach square [dict keys $squares] {
                lassign $square column line
                set x [expr {($column + 0.5) * $step}]
                set y [expr {($line + 0.5) * $step}]
                set nearest [nearest $places $x $y]
                if {$nearest > $worst} {
                    set worst $nearest
                    set farthest [format "%s from (%.0f, %.0f)" $kind [um $x] [um $y]]
                }
            }
        }
        set worst [um $worst]

        # Count the groups that lie within 40 um of their unit's named cells
        set short {}
        set counts {}
        foreach {region patterns groups} $units {
            set places {}
            foreach inst $::cells {
                foreach pattern $patterns {
                    if {[string first $pattern [$inst getName]] == 0} {
                        lappend places [centre $inst]
                        break
                    }
                }
            }
            set members [dict create]
            dict for {name entry} $listed {
                lassign $entry kind master group kept listed_region
                if {$listed_region ne $region} continue
                set inst [$::block findInst $name]
                if {$inst ne "NULL"} { dict lappend members $group [centre $inst] }
            }
            set near 0
            dict for {group spots} $members {
                set x [expr {[tcl::mathop::+ {*}[lmap spot $spots { lindex $spot 0 }]] / [llength $spots]}]
                set y [expr {[tcl::mathop::+ {*}[lmap spot $spots { lindex $spot 1 }]] / [llength $spots]}]
                if {[um [nearest $places $x $y]] <= 40.0} { incr near }
            }
            lappend counts "$region $near of $groups"
            if {$near < $groups} { lappend short $region }
        }
        list [expr {$worst <= $radius && ![llength $short]}] \
            [format "each gate kind within %.0f um of every logic cell (limit %.0f, farthest %s), groups near their units: %s" \
                $worst $radius $farthest [join $counts {, }]]
    }
}

# Final layout: every cell must drive something, apart from the spares, ties, fill, tap and antenna cells, the
# SRAMs and the tiles, which are left out of the cells above or have no load by design
if {$layout eq "final"} {
    check "$level unloaded cells" {
        set unloaded {}
        foreach inst $cells {
            set master [$inst getMaster]
            if {[string match spare_* [$inst getName]] || [string match sg13g2_tie* [$master getName]]
                || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP ENDCAP} || [string match sg13g2_decap* [$master getName]]} continue
            set outputs [signal_pins $inst OUTPUT]
            set loads 0
            foreach iterm $outputs {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                incr loads [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [continue] : $bterm} }]]
                incr loads [llength [lmap load [$net getITerms] { expr {[$load getInst] ne $inst && [$load isInputSignal] ? $load : [continue]} }]]
            }
            if {[llength $outputs] && !$loads} {
                lappend unloaded [$inst getName]
                puts "check: [$inst getName] ([$master getName]) drives nothing"
            }
        }
        list [expr {![llength $unloaded]}] "[llength $unloaded] cells whose outputs drive nothing[expr {[llength $unloaded] ? " ([join $unloaded {, }])" : ""}]"
    }
}

# Tile
if {$layout eq "placed" && $level eq "tile"} {
    set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$root/flow/tile/settings.tcl"}]
    puts "check: settings from $settings"
    source $settings
    lassign $core_margin margin_x margin_y
    lassign $sram_halo halo_x halo_y

    check "tile die and core" {
        set width [um [$die dx]]
        set height [um [$die dy]]
        set core_rows [expr {int(floor(($tile_height - 2 * $margin_y) / $row_height))}]
        set expected_core [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$margin_y + $core_rows * $row_height}]]
        set found_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
        set width_ok [expr {$tile_width eq "" ? $width <= 1130.0 && abs($width / $site_width - round($width / $site_width)) < 1e-6 : abs($width - $tile_width) < 1e-3}]
        set core_ok 1
        foreach found $found_core expected $expected_core {
            if {abs($found - $expected) > 1e-3} { set core_ok 0 }
        }
        list [expr {abs($height - $tile_height) < 1e-3 && $width_ok && $core_ok}] \
            [format "die %.2f x %.2f um (height %.2f, width %s), core (%.2f %.2f) to (%.2f %.2f) um, expected (%.2f %.2f) to (%.2f %.2f)" \
                $width $height $tile_height [expr {$tile_width eq "" ? "sized from the netlist, at most 1130" : $tile_width}] \
                {*}$found_core {*}$expected_core]
    }

    # The lower bound is the starting utilization less 0.5% for rounding the core to whole sites, or the level's
    # own where its settings widen the outline past the logic's need. The upper bound is the placement density,
    # which global placement refuses to go below.
    check "tile row utilization" {
        set row_area 0.0
        foreach row $rows {
            set box [$row getBBox]
            set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
        }
        set cell_area [area_of $cells]
        set use [expr {100.0 * $cell_area / $row_area}]
        set lowest [expr {[info exists least_utilization] ? 100.0 * $least_utilization : 100.0 * $logic_utilization - 0.5}]
        set highest [expr {100.0 * $place_density}]
        set core_use [expr {100.0 * ($cell_area + [area_of $srams]) / ([um [$core dx]] * [um [$core dy]])}]
        list [expr {$use >= $lowest && $use <= $highest}] \
            [format "%.1f%% (%.0f um2 of cells in %.0f um2 of rows), range %.1f to %.1f%%; core %.1f%% with the SRAMs" \
                $use $cell_area $row_area $lowest $highest $core_use]
    }

    check "tile SRAM column" {
        set xs [lsort -unique [lmap inst $srams { [$inst getBBox] xMin }]]
        set pass [expr {[llength $srams] == $sram_count && [llength $xs] == 1 && $xs == [$core xMin]}]
        list $pass [format "%d SRAMs at x = %s um, core edge at %.2f um" [llength $srams] \
            [join [lmap x $xs { format %.2f [um $x] }] {, }] [um [$core xMin]]]
    }

    check "tile SRAM pairs" { facing_pairs $sram_count }

    check "tile SRAM keep-out" {
        set inside {}
        foreach inst $srams {
            lappend inside {*}[cells_within [$inst getBBox] $halo_x $halo_y]
        }
        list [expr {![llength $inside]}] [format "%d cells within %.1f x %.1f um of the SRAMs%s" [llength $inside] $halo_x $halo_y \
            [expr {[llength $inside] ? " (first [lindex $inside 0])" : ""}]]
    }

    check "tile pin edge" {
        lassign [pins_on_edge east Metal2 Metal4] off layers wrong
        list [expr {![llength $off]}] "[llength $off] signal pins off the east edge[expr {[llength $off] ? " ([lindex $off 0])" : ""}]"
    }

    check "tile pin layers" {
        list [expr {![llength $wrong]}] "signal pins on [join $layers {, }], [llength $wrong] outside Metal2 to Metal4[expr {[llength $wrong] ? " ([lindex $wrong 0])" : ""}]"
    }

    check "tile pin order" {
        set groups {
            {clk rst_n scan_en scan_in scan_out}
            {win_valid win_engine win_index win_tag win_data}
            {cfg_valid cfg_write cfg_broadcast cfg_engine cfg_addr cfg_data cfg_tag}
            {rec_valid rec_data}
        }
        order_verdict [pins_along y] [expected_order $groups]
    }

    check "tile TopMetal2" {
        set found [shapes_on TopMetal2]
        list [expr {![llength $found]}] "[llength $found] shapes on TopMetal2[expr {[llength $found] ? " ([lindex $found 0])" : ""}]"
    }

    check "tile supply pins" { supply_pins_on $strap_layer }

    check "tile strap symmetry" {
        set axis [expr {[$die xMin] + [$die xMax]}]
        set asymmetric {}
        foreach net {VDD VSS} {
            set centres [lsort -integer -unique [lmap box [concat {*}[lmap bpin [[$block findBTerm $net] getBPins] { $bpin getBoxes }]] {
                expr {[$box xMin] + [$box xMax]}
            }]]
            set mirrored [lsort -integer [lmap x $centres { expr {2 * $axis - $x} }]]
            if {$centres ne $mirrored} { lappend asymmetric $net }
            lappend counts "[llength $centres] $net"
        }
        list [expr {![llength $asymmetric]}] [format "%s straps about x = %.2f um, %s not symmetric" \
            [join $counts {, }] [um [expr {$axis / 2.0}]] [expr {[llength $asymmetric] ? [join $asymmetric { and }] : "none"}]]
    }

    check "tile routing layers" {
        set highest [lindex [split $routing_layers -] end]
        lassign [signal_layers_below Metal5] above wired
        list [expr {$highest eq "Metal5" && ![llength $above]}] \
            "settings route on $routing_layers, [llength $above] signal pins or wires above Metal5 ($wired nets wired)"
    }

    scan_checks tile $scan_chains

    # Spares: each engine's control and the configuration path are the units likely to change
    set units {}
    for {set engine 0} {$engine < $sram_count} {incr engine} {
        lappend units "g_engine\[$engine\].u_engine.u_control" [list [format {g_engine\[%d\].u_engine.u_control.} $engine]] 2
    }
    lappend units configuration {cfg_ write_data answer_} 3
    spare_checks tile {inv nand2 nor2 a21oi o21ai xor2 mux2 sdfrbpq} $units 250.0
}

# Top
if {$layout eq "placed" && $level eq "top"} {
    set flow_dir [expr {[info exists ::env(CHECK_FLOW_DIR)] ? $::env(CHECK_FLOW_DIR) : "$root/flow/top"}]
    set spine_left [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
    set spine_right [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]

    check "top die" {
        set width [um [$die dx]]
        set height [um [$die dy]]
        set ratio [expr {$width / $height}]
        set area [expr {$width * $height / 1e6}]
        list [expr {$width > $height && $ratio >= 1.55 && $ratio <= 1.70 && $area < 7.0}] \
            [format "%.2f x %.2f um, ratio %.3f (1.55 to 1.70), %.3f mm2 (under 7), long side %s" \
                $width $height $ratio $area [expr {$width > $height ? "south" : "west"}]]
    }

    check "top tiles" {
        set places {}
        set pass [expr {[llength $tiles] == 4}]
        set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
        set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
        foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $tiles] {
            set box [$inst getBBox]
            set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east"}]
            set row [expr {([$box yMin] + [$box yMax]) / 2 < $centre_y ? "south" : "north"}]
            set expected [dict get {u_tile_0 {north west R0} u_tile_1 {north east MY} u_tile_2 {south west R0} u_tile_3 {south east MY}} [$inst getName]]
            if {[list $row $side [$inst getOrient]] ne $expected} { set pass 0 }
            lappend places "[$inst getName] $row-$side [$inst getOrient]"
        }
        list $pass [join $places {, }]
    }

    check "top channels" {
        set west [lmap inst $tiles { if {[[$inst getBBox] xMax] > $spine_left} continue; $inst getBBox }]
        set east [lmap inst $tiles { if {[[$inst getBBox] xMin] < $spine_right} continue; $inst getBBox }]
        set gaps [dict create]
        dict set gaps "west tiles to spine" [um [expr {$spine_left - [tcl::mathfunc::max {*}[lmap box $west { $box xMax }]]}]]
        dict set gaps "spine to east tiles" [um [expr {[tcl::mathfunc::min {*}[lmap box $east { $box xMin }]] - $spine_right}]]
        foreach column [list $west $east] name {west east} {
            set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $column]
            dict set gaps "$name tile rows" [um [expr {[[lindex $boxes 1] yMin] - [[lindex $boxes 0] yMax]}]]
            dict set gaps "$name tiles to die edge" [um [expr {$name eq "west" ? [[lindex $boxes 0] xMin] - [$die xMin] : [$die xMax] - [[lindex $boxes 0] xMax]}]]
        }
        set pass [expr {[llength $west] == 2 && [llength $east] == 2}]
        dict for {name gap} $gaps {
            if {$gap < 0 || $gap > 20.0} { set pass 0 }
        }
        list $pass [join [lmap {name gap} $gaps { format "%s %.2f" $name $gap }] {, }]
    }

    check "top SRAM places" {
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
        set outside [lmap inst $srams {
            set box [$inst getBBox]
            if {[$box yMin] >= $middle && [$box xMin] >= $spine_left && [$box xMax] <= $spine_right} continue
            $inst getName
        }]
        list [expr {[llength $srams] == 4 && ![llength $outside]}] \
            [format "%d SRAMs from y = %.2f um, die middle %.2f um, %d outside the spine's north half" \
                [llength $srams] [um [[[lindex $srams 0] getBBox] yMin]] [um $middle] [llength $outside]]
    }

    check "top SRAM pairs" { facing_pairs 4 }

    # The floorplan plans a corridor of at least 145 um from each side of the SRAM stack to the spine's edge, which
    # the routes past the pairs needed.
    check "top corridors" {
        set stack_left [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
        set stack_right [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]]
        set west [um [expr {$stack_left - $spine_left}]]
        set east [um [expr {$spine_right - $stack_right}]]
        list [expr {$west >= 145.0 && $east >= 145.0}] [format "west %.2f um, east %.2f um from the stack to the spine's edge, least 145 um" $west $east]
    }

    check "top SRAM keep-out" {
        set inside {}
        foreach inst $srams {
            lappend inside {*}[cells_within [$inst getBBox] 10.0 $row_height]
        }
        list [expr {![llength $inside]}] [format "%d cells within 10.0 x %.2f um of the SRAMs%s" [llength $inside] $row_height \
            [expr {[llength $inside] ? " (first [lindex $inside 0])" : ""}]]
    }

    check "top pin edge" {
        lassign [pins_on_edge south Metal2 Metal4] off layers wrong
        list [expr {![llength $off]}] "[llength $off] signal pins off the south edge[expr {[llength $off] ? " ([lindex $off 0])" : ""}]"
    }

    check "top pin layers" {
        list [expr {![llength $wrong]}] "signal pins on [join $layers {, }], [llength $wrong] outside Metal2 to Metal4[expr {[llength $wrong] ? " ([lindex $wrong 0])" : ""}]"
    }

    check "top pin order" {
        set groups {
            {sum_valid sum_data}
            {fit_valid fit_ready fit_data}
            {smp_valid smp_sof smp_type smp_cell smp_data}
            {clk rst_n scan_en scan_in scan_out}
        }
        order_verdict [pins_along x] [expected_order $groups]
    }

    check "top TopMetal2" {
        set found [shapes_on TopMetal2]
        list [expr {![llength $found]}] "[llength $found] shapes on TopMetal2[expr {[llength $found] ? " ([lindex $found 0])" : ""}]"
    }

    check "top supply pins" { supply_pins_on TopMetal1 }

    check "top routing layers" {
        set settings {}
        foreach script [lsort [glob -directory $flow_dir *.tcl]] {
            set source [open $script]
            foreach line [split [read $source] \n] {
                if {[regexp {^\s*set_routing_layers\s+-signal\s+(\S+)} $line -> range]} {
                    lappend settings "[file tail $script] $range"
                }
            }
            close $source
        }
        # The main route takes Metal5, and an ECO route may stop lower to leave the layers above as they are
        set limit [[$tech findLayer Metal5] getRoutingLevel]
        set wrong [lmap setting $settings {
            set layer [$tech findLayer [lindex [split [lindex $setting 1] -] end]]
            if {$layer ne "NULL" && [$layer getRoutingLevel] <= $limit} continue
            set setting
        }]
        set reach [lsearch -all -inline -glob $settings "* *-Metal5"]
        lassign [signal_layers_below Metal5] above wired
        list [expr {[llength $reach] && ![llength $wrong] && ![llength $above]}] \
            "[llength $settings] settings in $flow_dir ([join $settings {, }]), [llength $reach] ending at Metal5, [llength $wrong] above it, [llength $above] signal pins or wires above Metal5"
    }

    # The logic region is the rows below the lowest SRAM, planned at 68% and placed at a density of 0.70.
    check "top logic utilization" {
        set lowest [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]]
        set row_area 0.0
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMax] <= $lowest} {
                set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
            }
        }
        set cell_area [area_of [lmap inst $cells { if {[[$inst getBBox] yMax] > $lowest} continue; set inst }]]
        set use [expr {100.0 * $cell_area / $row_area}]
        list [expr {$use <= 70.0}] [format "%.1f%% (%.0f um2 of cells in %.0f um2 of rows below y = %.2f um), at most 70%%" \
            $use $cell_area $row_area [um $lowest]]
    }

    scan_checks top 16

    # Spares: the configuration registers, the cell map with its mask and the cluster network are likely to change.
    # The corridors beside the SRAM stack hold no spares, so their cells may lie up to 300 um from one, not 250.
    spare_checks top {inv nand2 nor2 a21oi o21ai xor2 mux2 sdfrbpq} {
        u_cfg_regs u_cfg_regs. 3
        u_cell_map u_cell_map. 8
        u_cluster_net u_cluster_net. 5
    } 300.0
}

# Verdict
if {$failed} {
    puts "check: $design $layout failed $failed checks"
    exit 1
}
puts "check: $design $layout passed every check"
