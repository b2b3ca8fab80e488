# ctp_top global route

set top_corners {slow fast}
source [file dirname [info script]]/setup.tcl
set out $::env(TOP_BUILD)

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $rc_script
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Find the SRAM stack and the spine
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  $inst getBBox
}]
set stack_left [um [tcl::mathfunc::min {*}[lmap box $srams { $box xMin }]]]
set stack_right [um [tcl::mathfunc::max {*}[lmap box $srams { $box xMax }]]]
set stack_bottom [um [tcl::mathfunc::min {*}[lmap box $srams { $box yMin }]]]
set spine_left [um [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]]
set spine_right [um [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]]
set die [$block getDieArea]
set die_height [um [$die yMax]]

# Route on Metal2 to Metal5, with room kept on the crowded low layers
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Cut Metal2 to 0.65 and Metal3 to 0.50 over the spine's logic. The corridors beside the stack and the valleys
# between its pairs keep more of Metal2 and Metal3 respectively, because the routes past the pairs overflowed
# them at the full cut. The cut starts 200 um below the stack, where the corridor routes fan out, and spares
# the channels, which hold no cells.
set fan_out 200.0
set logic_top [expr {$stack_bottom - $fan_out}]
set_global_routing_region_adjustment [list $spine_left 0 $spine_right $logic_top] -layer Metal2 -adjustment 0.50
set_global_routing_region_adjustment [list $spine_left 0 $spine_right $logic_top] -layer Metal3 -adjustment 0.375
set_global_routing_region_adjustment [list $stack_left $logic_top $stack_right $die_height] -layer Metal2 -adjustment 0.50
file delete -force $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
puts "route: global route done"

# Repair hold on the global routes at both corners, shift paths included, and route the changes
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
puts "route: hold repaired"

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_antennas -report_file $out/antenna.rpt
puts "route: antenna repair done"

# Timing on the global routes
estimate_parasitics -global_routing
foreach corner $top_corners {
  puts [format "route: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns on the global routes" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -format full -digits 3 > $out/route_paths.rpt

# Sum the overflow in the corridors beside the SRAM stack, vertical being Metal2 and Metal4
set overflow [dict create]
foreach place {beside elsewhere} {
  foreach direction {Horizontal Vertical} { dict set overflow $place $direction 0 }
}
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  while {[gets $report line] >= 0} {
    regexp {violation type: (\w+) congestion} $line -> direction
    regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set place elsewhere
    if {$y >= $stack_bottom && $x >= $spine_left && $x <= $spine_right
        && ($x <= $stack_left || $x >= $stack_right)} {
      set place beside
    }
    dict set overflow $place $direction [expr {[dict get $overflow $place $direction] + max(0, $usage - $capacity)}]
  }
  close $report
}
puts [format "route: beside the SRAM pairs (x %.1f-%.1f and %.1f-%.1f, y above %.1f) overflow %d horizontal, %d vertical" \
  $spine_left $stack_left $stack_right $spine_right $stack_bottom \
  [dict get $overflow beside Horizontal] [dict get $overflow beside Vertical]]
puts [format "route: elsewhere overflow %d horizontal, %d vertical" \
  [dict get $overflow elsewhere Horizontal] [dict get $overflow elsewhere Vertical]]

write_db $out/groute.odb
write_def $out/groute.def
write_guides $out/groute.guide
puts "route: done"
