# ctp_top fill and final views

set top_corners {slow fast}
source [file dirname [info script]]/setup.tcl
set out $::env(TOP_BUILD)

read_db $out/routed.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $rc_script

# Fill the rows with plain fill cells, since the kit's decap cells break Metal1 spacing
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
puts "final: fill placed"

# Check the supplies, wires and antennas
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/final_$net.rpt
}
set opens [check_wiring]
set antennas [check_antennas -report_file $out/final_antenna.rpt]
detailed_route -check_only -output_drc $out/final_drc.rpt
set report [open $out/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "final: $opens wiring faults, $antennas antenna violations, $markers router violations"

# Write the views before extraction
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/final.v
puts "final: views written"

# Timing on the extracted wires
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
read_sdc $::env(TOP_SDC)
foreach corner $top_corners {
  puts [format "final: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns on extracted wires" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -format full -digits 3 > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 3 > $out/final_hold.rpt
puts "final: done"
