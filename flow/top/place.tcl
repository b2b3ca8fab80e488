# ctp_top placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/settings.tcl
set out $::env(TOP_BUILD)

read_db $out/pdn.odb
read_sdc $::env(TOP_SDC)
source $rc_script
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*}
set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Buffer the ports, and scan_en by hand since case analysis holds it
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports scan_en]] \
  -buffer_name scan_en_port -net_name scan_en_port

# Global placement
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1
puts "place: global placement done"

# Stitch the scan chains by location
source [file dirname [info script]]/scan.tcl

# Take out the buffers that timing-driven placement put behind the tie cells. Tie repair reaches only a tie's own
# loads, and one such tree of buf_1 cells carried the tie-high to RESET_B pins in both SRAM valleys with 2.64 ns of
# slew at the slow corner, over the limit of 2.51 ns.
set behind {}
set queue [lmap inst [$block getInsts] { if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue; set inst }]
while {[llength $queue]} {
  set queue [lassign $queue inst]
  set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
    set output [[$cell findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    lappend behind [$cell getName]
    lappend queue $cell
  }
}
if {[llength $behind]} {
  remove_buffers {*}$behind
}
puts "place: [llength $behind] buffers taken out from behind the tie cells"

# Give each tied pin its own tie cell, placed at its load
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Add the spare groups after stitching and tie repair, so that no spare joins a chain or loses its ties. Each group
# has a second xor2 and mux2 for the sums and counts of the cluster network and the read-back selects of the
# registers, and a flop for a missed pipeline stage. The configuration registers, the cell map with its mask and
# the cluster network get groups of their own.
set spare_grid_group {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_unit_group $spare_grid_group
set spare_units {
  u_cfg_regs u_cfg_regs. 3
  u_cell_map u_cell_map. 8
  u_cluster_net u_cluster_net. 5
}
set spare_netlist $::env(TOP_NETLIST)

# Keep the planned corridors beside the SRAM stack free of spares, because they carry the routes past the pairs
set stack [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $sram} continue; $inst getBBox }]
set stack_west [tcl::mathfunc::min {*}[lmap box $stack { $box xMin }]]
set stack_east [tcl::mathfunc::max {*}[lmap box $stack { $box xMax }]]
set stack_south [tcl::mathfunc::min {*}[lmap box $stack { $box yMin }]]
set corridor_width [ord::microns_to_dbu $sram_corridor]
set die [$block getDieArea]
set spare_keepout [list \
  [list [expr {$stack_west - $corridor_width}] $stack_south $stack_west [$die yMax]] \
  [list $stack_east $stack_south [expr {$stack_east + $corridor_width}] [$die yMax]]]

# Give each corridor's part beyond the planned width two groups beside the stack where a group fits in it, since
# the grid's columns can miss a part that narrow
set spine_rows [lmap row [$block getRows] { $row getBBox }]
set spine_west [tcl::mathfunc::min {*}[lmap box $spine_rows { $box xMin }]]
set spine_east [tcl::mathfunc::max {*}[lmap box $spine_rows { $box xMax }]]
set group_width [ord::microns_to_dbu 60.0]
set spare_points {}
foreach {side low high} [list west $spine_west [expr {$stack_west - $corridor_width}] \
    east [expr {$stack_east + $corridor_width}] $spine_east] {
  if {$high - $low < $group_width} continue
  foreach share {0.25 0.75} {
    set y [expr {round($stack_south + $share * ([$die yMax] - $stack_south))}]
    lappend spare_points corridor_$side [list [expr {($low + $high) / 2}] $y]
  }
}
source $::env(ROOT)/flow/common/spares.tcl

# Repair slew, load and fanout, scan enable included
estimate_parasitics -placement
repair_design_all_ports
puts "place: repair_design done"

# Legalize
detailed_placement
improve_placement
check_placement
puts "place: detailed placement done"
write_spare_report $out/reports/spares.txt

# Check the supply nets with every cell in place
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/place_$net.rpt
  puts "place: check_power_grid passed on $net"
}

# Timing with ideal clocks
estimate_parasitics -placement
puts [format "place: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns before the clock tree" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance} -digits 3 \
  > $out/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $out/place_ends.rpt

# Utilization of the spine logic region below the SRAM stack
set lowest_sram [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  [$inst getBBox] yMin
}]]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lowest_sram} {
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set row_total 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_total [expr {$row_total + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set cell_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  set cell_total [expr {$cell_total + $area}]
  if {[$box yMax] <= $lowest_sram} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "place: logic region %.0f um2 of rows, %.0f um2 of cells, utilization %.1f%% (target 68%%)" \
  $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
puts [format "place: whole spine %.0f um2 of rows, %.0f um2 of cells in %d instances, utilization %.1f%%" \
  $row_total $cell_total [llength [$block getInsts]] [expr {100.0 * $cell_total / $row_total}]]

write_db $out/placed.odb
write_def $out/placed.def
puts "place: done"
