# Tile global route

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/tile/settings.tcl
source $::env(ROOT)/flow/tile/timing.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/cts.odb
read_kit_corners {slow fast}
set ::clock_tree_built 1
read_tile_sdc
source $rc_script
add_sram_hold_margin
set_dont_use $layout_dont_use

# Route signals up to Metal5, keeping room on the crowded lower layers for the detailed router
set_routing_layers -signal $routing_layers
dict for {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/groute_congestion_first.rpt -allow_congestion -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# Repair antennas with diodes and bridges, then check what is left
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
global_connect
set antennas [check_antennas -report_file $reports/groute_antennas.txt]
puts "groute: $antennas antenna violations left"

# Report wires and timing on the global routes
estimate_parasitics -global_routing
report_wire_length -global_route -summary > $reports/groute_wires.txt
report_tile_timing $reports groute
set summary [open $reports/groute_summary.txt a]
puts $summary "antenna violations $antennas"
close $summary

write_db $build/groute.odb
write_def $build/groute.def
write_guides $build/groute.guide
puts "groute: done"
