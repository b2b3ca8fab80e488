# Tile detailed route

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/tile/settings.tcl
source $::env(ROOT)/flow/tile/timing.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/groute.odb
read_kit_corners {slow fast}
set ::clock_tree_built 1
read_tile_sdc
source $rc_script
add_sram_hold_margin

# Fill the rows first, with plain fill cells only, because the kit's decap cells break M1.b
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route in detail within Metal2 to Metal5
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

# Count what the router left
check_routes $reports/route_drc_check.rpt
set violations [count_markers $reports/route_drc_check.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $violations router violations, $antennas antenna violations"

write_db $build/routed.odb
write_def $build/routed.def
report_wire_length -detailed_route -summary > $reports/route_wires.txt
set summary [open $reports/route_summary.txt w]
puts $summary "router violations $violations, antenna violations $antennas"
close $summary
puts "route: done"
