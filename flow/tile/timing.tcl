# Tile timing helpers

proc read_report {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Read the operation constraints with scan_en left free, so that the shift paths get hold repair too.
# Sign-off times each mode with scan_en held by its own SDC.
proc read_tile_sdc {} {
    read_sdc $::env(TILE_SDC)
    unset_case_analysis [get_ports scan_en]

    # Leave setup from scan_en untimed at the operating period, because it changes only with the clock at the shift rate.
    # Without this, setup repair builds a deep inverter tree to its 4,800 scan mux selects.
    set_false_path -setup -from [get_ports scan_en]
}

# Give the SRAM inputs more hold margin than the rest, through the uncertainty at their clock pins
proc add_sram_hold_margin {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name == A_CLK"]
    set_clock_uncertainty -hold [expr {$::sram_hold_uncertainty}] $pins
    puts "timing: hold uncertainty $::sram_hold_uncertainty ns at [llength $pins] SRAM clock pins"
}

# Take out strings of rebuffer cells that setup repair left on side paths, then repair once more.
# A string is a run of buffers each driving only the next, and only strings of rebuffer_chain_length or more go.
proc single_load {inst} {
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} { return "" }
    set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]]} { return "" }
    return [[lindex $loads 0] getInst]
}

proc is_rebuffer {inst} {
    expr {$inst ne "" && [string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set next {}
    set has_previous {}
    foreach inst [$block getInsts] {
        if {![is_rebuffer $inst]} continue
        set load [single_load $inst]
        if {[is_rebuffer $load]} {
            dict set next [$inst getName] [$load getName]
            dict set has_previous [$load getName] 1
        }
    }
    set chained {}
    set longest 0
    dict for {name load} $next {
        if {[dict exists $has_previous $name]} continue
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        set longest [expr {max($longest, [llength $chain])}]
        if {[llength $chain] >= $::rebuffer_chain_length} {
            lappend chained {*}$chain
        }
    }
    puts "timing: [llength $chained] rebuffer cells in strings of $::rebuffer_chain_length or more, longest $longest"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        repair_timing -setup -setup_margin $::setup_margin
    }
}

# Write the slack at each corner, skew, area and the use of the rows into STAGE_summary.txt
proc report_tile_timing {reports stage} {
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
            > $reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
            > $reports/${stage}_hold_$corner.txt
    }
    report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/${stage}_setup_ends.txt
    report_clock_skew -digits 3 > $reports/${stage}_skew.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
    }

    set summary [open $reports/${stage}_summary.txt w]
    puts $summary [format "setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
    foreach corner {slow fast} {
        foreach side {setup hold} {
            set slack [report_slack $reports/${stage}_${side}_$corner.txt]
            puts $summary "$corner $side worst slack $slack ns"
        }
    }
    puts $summary [format "cells %d, area %.0f um^2, %.1f%% of the rows" $cells $cell_area [expr {100 * $cell_area / $row_area}]]
    close $summary
    puts "$stage: [read_report $reports/${stage}_summary.txt]"
}

# Find the slack of the first path in a report
proc report_slack {path} {
    if {[regexp {(-?[0-9.]+)\s+slack} [read_report $path] -> slack]} {
        return $slack
    }
    return "none"
}

# Count the markers in a router report
proc count_markers {path} {
    if {![file exists $path]} { return 0 }
    regexp -all {violation type} [read_report $path]
}
