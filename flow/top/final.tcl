# ctp_top fill and final views

source [file dirname [info script]]/setup.tcl
set out $::env(TOP_BUILD)

read_db $out/eco.odb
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
check_routes $out/final_drc.rpt
set report [open $out/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "final: $opens wiring faults, $antennas antenna violations, $markers router violations"

# Write the layout and its netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/final.v
puts "final: done"
