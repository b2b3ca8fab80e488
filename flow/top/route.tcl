# ctp_top global route

source [file dirname [info script]]/setup.tcl
set out $::env(TOP_BUILD)

read_db $out/placed.odb
read_sdc $::env(TOP_SDC)
source $rc_script

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Route on Metal2 to Metal5, with room kept on the crowded low layers
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
puts "route: global route done"

# Timing on the global routes
estimate_parasitics -global_routing
puts [format "route: setup WNS %.3f ns, TNS %.3f ns on the global routes" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format full -digits 3 > $out/route_paths.rpt

# Sum the overflow in the corridors beside the SRAM stack, vertical being Metal2 and Metal4
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  $inst getBBox
}]
set stack_left [um [tcl::mathfunc::min {*}[lmap box $srams { $box xMin }]]]
set stack_right [um [tcl::mathfunc::max {*}[lmap box $srams { $box xMax }]]]
set stack_bottom [um [tcl::mathfunc::min {*}[lmap box $srams { $box yMin }]]]
set spine_left [um [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]]
set spine_right [um [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]]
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
write_guides $out/groute.guide
puts "route: done"
