# laypnr: what the flow scripts need beyond OpenROAD's commands and options

# Options of clock_tree_synthesis: a bound on skew, which laypnr otherwise spends on timing, and, where keep_gates
# is set, no copies of the design's clock gates
proc cts_bound_options {skew keep_gates} {
    set options [list -max_skew $skew]
    if {$keep_gates} { lappend options -no_gate_clones }
    return $options
}

# Option of clock_tree_synthesis: the slew that the tree aims at on register clock pins, at the slow corner
proc cts_slew_options {slew} {
    return [list -max_slew $slew]
}

# Count the router's violations on the layout into a report, routing nothing
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Mend what detailed routing left; returns the count of violations left
proc mend_routes {} {
    return [finish_route]
}

# Repair slew, load and fanout, also on ports under case analysis
proc repair_design_all_ports {} {
    repair_design -case_ports
}
