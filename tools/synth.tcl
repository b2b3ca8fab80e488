# Synthesis with gatesyn

# Read the settings that the level's make file passes
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports
puts "synth: $top into $netlist"

# Read the libraries, standard cells first so that they set the units
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
read_lef -tech [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_LEFS] {
    read_lef -library $lef
}
set_thread_count [setting SYNTH_THREADS 4]

# Keep the kit's clock gate, latches, scan flops and delay cells out of mapping
set_dont_use [setting SYNTH_DONT_USE]

# Keep registers one to one with the RTL for the sign-off rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources, with hardened blocks as black boxes
foreach box [setting SYNTH_BLACKBOX] {
    read_rtl -blackbox $box
}
# For a report by module, keep every module and optimise across their borders
if {[setting SYNTH_BY_MODULE 0]} {
    set_keep_hierarchy -all -across
}
foreach reset [setting SYNTH_RESET] {
    set_reset_inputs $reset
}
foreach define [setting SYNTH_DEFINES] {
    read_rtl -define $define
}
read_rtl -top $top [setting SYNTH_FILES]
link_design

# Keep every instantiated clock gate, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name == [setting SYNTH_CLOCK_GATE sg13g2_slgcp_1]"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the constraints
set sdc_dir [setting SYNTH_SDC_DIR]
if {$sdc_dir ne ""} {
    read_sdc -read_dir $sdc_dir [setting SYNTH_SDC]
} else {
    read_sdc [setting SYNTH_SDC]
}

# Build the netlist
synthesize -effort [setting SYNTH_EFFORT medium]

# Write the reports and the netlist
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
if {[setting SYNTH_BY_MODULE 0]} {
    report_cell_usage > $reports/modules.txt
}
report_design_area > $reports/area.txt
report_checks -path_delay max -group_path_count 10 > $reports/paths.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

write_netlist $netlist
puts "synth: done"
