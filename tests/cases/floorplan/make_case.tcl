# Bad floorplan inputs

set root $::env(ROOT)
set level $::env(CASE_LEVEL)
set case $::env(CASE)
set out $::env(CASE_DIR)
file mkdir $out

# Read the placed or final design
source $root/flow/common/kit.tcl
read_kit_lefs
if {$level eq "top"} {
    read_lef $::env(TILE_LEF)
}
read_def $::env(CASE_DEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the SRAMs from south to north, and one instance by name
set srams [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set inst
}]]
proc instance {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] eq $name} { return $inst }
    }
    error "no instance $name"
}

# Move a pin by a vector, or to a place, keeping its layer unless one is given
proc move_pin {name dx dy {layer ""}} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set coords [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    set layer [expr {$layer eq "" ? [$box getTechLayer] : [[ord::get_db_tech] findLayer $layer]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$coords
}

# Give the centre of a pin
proc pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Swap the places of two pins
proc swap_pins {first second} {
    lassign [pin_centre $first] x0 y0
    lassign [pin_centre $second] x1 y1
    move_pin $first [expr {$x1 - $x0}] [expr {$y1 - $y0}]
    move_pin $second [expr {$x0 - $x1}] [expr {$y0 - $y1}]
}

# Find the flop whose SCD a net reaches, through the buffers, inverters and hold delay cells on the way
proc scan_flop_of {net} {
    set nets [list $net]
    set seen [dict create $net 1]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
            if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[[$iterm getInst] getMaster] getName] -> kind]} continue
            set output [[[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$output ne "NULL" && ![dict exists $seen $output]} {
                dict set seen $output 1
                lappend nets $output
            }
        }
    }
    return NULL
}

# Step from a flop to the next flop of its chain
proc next_flop {flop} {
    set next [scan_flop_of [[$flop findITerm Q] getNet]]
    if {$next eq "NULL"} { error "chain ends after [$flop getName]" }
    return $next
}

# First flop of a chain, which the port's input buffer may drive
proc first_flop {chain} {
    set first [scan_flop_of [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
    if {$first eq "NULL"} { error "scan_in\[$chain\] reaches no flop" }
    return $first
}

# Apply the fault
puts "case: $level $case"
set die [$block getDieArea]
switch $case {
    sram_flipped {
        set inst [lindex $srams 1]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
    sram_moved {
        set inst [lindex $srams 3]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 20 * $dbu}] $y
    }
    sram_south {
        set inst [lindex $srams 0]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 400 * $dbu}]
    }
    corridor_narrow {
        # Shift the stack east until 120 um of rows remain beside it. That is short of the planned 145 um but would
        # pass a bound of 95 um beyond the 10 um halo.
        set spine_right [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]
        set stack_right [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]]
        set shift [expr {$spine_right - $stack_right - 120 * $dbu}]
        if {$shift <= 0} { error "the east corridor is already under 120 um" }
        foreach inst $srams {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + $shift}] $y
        }
        puts [format "case: SRAMs moved %.2f um east" [expr {double($shift) / $dbu}]]
    }
    cell_in_halo {
        set box [[lindex $srams 0] getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} break
        }
        $inst setLocation [expr {[$box xMax] + 2 * $dbu}] [$box yMin]
        puts "case: [$inst getName] moved beside [[lindex $srams 0] getName]"
    }
    pin_north {
        set name [expr {$level eq "tile" ? "win_data\[0\]" : "sum_data\[5\]"}]
        lassign [pin_centre $name] x y
        if {$level eq "tile"} {
            move_pin $name [expr {[$die xMax] / 2 - $x}] [expr {[$die yMax] - 500 - $y}]
        } else {
            move_pin $name 0 [expr {[$die yMax] - 500 - $y}]
        }
    }
    pins_swapped {
        if {$level eq "tile"} {
            swap_pins "cfg_addr\[0\]" "cfg_addr\[1\]"
        } else {
            swap_pins "fit_data\[3\]" "fit_data\[4\]"
        }
    }
    pin_metal5 {
        move_pin [expr {$level eq "tile" ? "rec_valid" : "fit_valid"}] 0 0 Metal5
    }
    topmetal2 {
        set swire [lindex [[$block findNet VDD] getSWires] 0]
        odb::dbSBox_create $swire [$tech findLayer TopMetal2] 100000 100000 110000 400000 STRIPE
    }
    wire_topmetal2 {
        set net [[$block findBTerm rec_valid] getNet]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer TopMetal2] ROUTED
        $encoder addPoint 500000 500000
        $encoder addPoint 500000 520000
        $encoder end
    }
    supply_metal5 {
        set bpin [lindex [[$block findBTerm VDD] getBPins] 0]
        odb::dbBox_create $bpin [$tech findLayer Metal5] 100000 100000 110000 102000
    }
    strap_shifted {
        set bpin [lindex [[$block findBTerm VSS] getBPins] 0]
        foreach box [$bpin getBoxes] {
            set coords [list [expr {[$box xMin] + 2000}] [$box yMin] [expr {[$box xMax] + 2000}] [$box yMax]]
            set layer [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer {*}$coords
        }
    }
    rows_removed {
        set index 0
        foreach row [lrange [$block getRows] 1 end-1] {
            if {[incr index] % 4 == 1} { odb::dbRow_destroy $row }
        }
    }
    die_wider {
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $dbu}] [$die yMax]]
    }
    die_taller {
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 2200 * $dbu}]]
    }
    tile_mirrored {
        set inst [instance u_tile_1]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
    channel_wide {
        set inst [instance u_tile_0]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 12 * $dbu}]
    }
    chain_broken {
        set flop [first_flop 2]
        for {set step 0} {$step < 500} {incr step} { set flop [next_flop $flop] }
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect [[$flop findITerm Q] getNet]
        puts "case: SCD of [$flop getName] tied to its own Q"
    }
    chain_moved {
        set last [first_flop 0]
        while {![catch {next_flop $last} next]} { set last $next }
        set first [first_flop 1]
        set flop $first
        for {set step 1} {$step < 40} {incr step} { set flop [next_flop $flop] }
        set rest [next_flop $flop]

        # Hang the first 40 flops of chain 1 after the last flop of chain 0
        set scd [$rest findITerm SCD]
        $scd disconnect
        $scd connect [[$block findBTerm "scan_in\[1\]"] getNet]
        set scd [$first findITerm SCD]
        $scd disconnect
        $scd connect [[$last findITerm Q] getNet]
        set port [$block findBTerm "scan_out\[0\]"]
        $port disconnect
        $port connect [[$flop findITerm Q] getNet]
        puts "case: 40 flops moved from chain 1 to the end of chain 0 after [$last getName]"
    }
    plain_flop {
        set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] extra_plain_flop]
        $flop setLocation [expr {[$die xMax] - 200 * $dbu}] [expr {[$die yMax] / 2}]
        $flop setPlacementStatus PLACED
    }
    sce_tied {
        foreach inst [$block getInsts] {
            set sce [$inst findITerm SCE]
            if {$sce ne "NULL" && ![string match spare_* [$inst getName]]} break
        }
        $sce disconnect
        $sce connect [odb::dbNet_create $block sce_held_low]
        puts "case: SCE of [$inst getName] moved to its own net"
    }
    spare_on_chain {
        # Splice the first spare flop into chain 1 after its tenth flop
        set spare [$block findInst spare_sdfrbpq_0]
        set flop [first_flop 1]
        for {set step 1} {$step < 10} {incr step} { set flop [next_flop $flop] }
        set scd [[next_flop $flop] findITerm SCD]
        set net [$scd getNet]
        $scd disconnect
        set spare_scd [$spare findITerm SCD]
        $spare_scd disconnect
        $spare_scd connect $net
        set spare_q [odb::dbNet_create $block spare_chain_q]
        [$spare findITerm Q] connect $spare_q
        $scd connect $spare_q
        puts "case: [$spare getName] spliced into chain 1 after [$flop getName]"
    }
    used_input_tied {
        # Put the first input of the first used spare gate, by name, back on the nearest spare tie
        set used {}
        set ties {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match spare_tie* $name]} {
                lappend ties $inst
                continue
            }
            if {![string match spare_* $name] || [$inst findITerm SCD] ne "NULL"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    lappend used $inst
                }
            }
        }
        if {![llength $used]} { error "the layout has no used spare gate" }
        set spare [lindex [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $used] 0]
        lassign [$spare getLocation] x y
        set tie [lindex [lsort -real -index 0 [lmap inst $ties {
            lassign [$inst getLocation] tx ty
            list [expr {hypot($tx - $x, $ty - $y)}] $inst
        }]] 0 1]
        foreach input [$spare getITerms] {
            if {[$input isInputSignal]} break
        }
        set old [$input getNet]
        $input disconnect
        $input connect [[$tie findITerm L_LO] getNet]
        puts "case: [$spare getName]/[[$input getMTerm] getName] moved from [$old getName] to [$tie getName]"
    }
    final_unloaded_buffer {
        # Hang a buffer without loads on the first net that a cell drives
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} break
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] extra_unloaded_buffer]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect [odb::dbNet_create $block extra_unloaded_net]
        $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "case: extra_unloaded_buffer hung on [$net getName]"
    }
    spare_missing {
        odb::dbInst_destroy [$block findInst spare_mux2_3]
        puts "case: spare_mux2_3 removed"
    }
    routing_settings {
        if {$level eq "tile"} {
            set source [open $root/flow/tile/settings.tcl]
            set text [regsub {set routing_layers \S+} [read $source] {set routing_layers Metal2-TopMetal1}]
            close $source
            set copy [open $out/settings.tcl w]
            puts -nonewline $copy $text
            close $copy
        } else {
            file mkdir $out/flow
            foreach script [glob -directory $root/flow/top *.tcl] {
                set source [open $script]
                set text [read $source]
                close $source
                if {[file tail $script] eq "route.tcl"} {
                    set text [regsub {set_routing_layers -signal \S+} $text {set_routing_layers -signal Metal2-TopMetal1}]
                }
                set copy [open $out/flow/[file tail $script] w]
                puts -nonewline $copy $text
                close $copy
            }
        }
    }
    default {
        error "unknown case $case"
    }
}

set written $out/[file tail $::env(CASE_DEF)]
write_def $written
puts "case: wrote $written"
