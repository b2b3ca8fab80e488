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

# Buffer every port, then repair slew, load and fanout, scan_en and the chains included
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
global_connect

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
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
set summary [open $reports/placed_summary.txt]
puts "place: [read $summary]"
close $summary

write_db $build/placed.odb
write_def $build/placed.def
puts "place: done"
