# Tile placement

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/tile/settings.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/grid.odb
read_kit_libs slow
read_sdc $::env(TILE_SDC)
source $rc_script
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layers

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains along the placement
source $::env(ROOT)/flow/common/scan_stitch.tcl

# Add the spare groups after stitching, so that no spare flop joins a chain. The control of each engine and the
# configuration path get groups with a flop for a missed pipeline stage. The grid groups leave the flop out,
# because its 64 um2 a group would take the rows past the placement density.
set spare_grid_group {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1}
set spare_unit_group [list {*}$spare_grid_group sg13g2_sdfrbpq_1]
set spare_units {}
for {set engine 0} {$engine < $sram_count} {incr engine} {
    lappend spare_units "g_engine\[$engine\].u_engine.u_control" [list [format {g_engine\[%d\].u_engine.u_control.} $engine]] 2
}
lappend spare_units configuration {cfg_ write_data answer_} 3
set spare_netlist $::env(TILE_NETLIST)
source $::env(ROOT)/flow/common/spares.tcl

# Buffer every port, then repair slew, load and fanout, scan_en and the chains included
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
global_connect
write_spare_report $reports/spares.txt

# Check the grid with the cells in place
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/placed_grid_$net.rpt
    puts "place: check_power_grid $net passed"
}

# Report timing with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/placed_setup.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $reports/placed_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placed_hold.txt
report_worst_slack -max -digits 3 > $reports/placed_summary.txt
report_tns -digits 3 >> $reports/placed_summary.txt
report_design_area >> $reports/placed_summary.txt

# Report the use of the rows, which leave out the SRAMs and their halos
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set summary [open $reports/placed_summary.txt a]
puts $summary [format "Logic region %.0f um^2, cells %.0f um^2, %.1f%% utilization." \
    $row_area $cell_area [expr {100 * $cell_area / $row_area}]]
puts $summary [format "Spares %d cells and %d ties in %d groups, %.2f%% of %d logic cells." $spare_logic \
    [dict get $spare_counts tielo] $spare_groups [expr {100.0 * $spare_logic / $logic_cells}] $logic_cells]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
set summary [open $reports/placed_summary.txt]
puts "place: [read $summary]"
close $summary

write_db $build/placed.odb
write_def $build/placed.def
puts "place: done"
