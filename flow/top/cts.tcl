# ctp_top clock tree and timing repair

set top_corners {slow fast}
source [file dirname [info script]]/setup.tcl
set out $::env(TOP_BUILD)

read_db $out/placed.odb
read_sdc $::env(TOP_SDC)
source $rc_script
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}
set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]

# Build the tree with eight loads a cell at most, since the kit's fanout limit binds clocks too. The tiles'
# clock pins count with the insertion delay that their timing views give. Only the root gets wide spacing,
# because the spaced lower levels overflowed the corridors beside the SRAM stack.
estimate_parasitics -placement
# TOP_CTS_SKEW, TOP_CTS_DIAMETER and TOP_CTS_LIFT give the variants that runs/closure.rst compares
# (make top-tree-variants).
proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set cts_args [list -sink_clustering_size 8 {*}[cts_bound_options [setting TOP_CTS_SKEW 0.25] 0] -apply_ndr root_only]
if {[setting TOP_CTS_DIAMETER ""] ne ""} { lappend cts_args -sink_clustering_max_diameter $::env(TOP_CTS_DIAMETER) }
clock_tree_synthesis {*}$cts_args
puts "cts: clock tree built"
if {[setting TOP_CTS_LIFT 0]} {
  source [file dirname [info script]]/cts_lift.tcl
}

# Clock the SRAMs ahead of their read flops, by the lead of the settings
source [file dirname [info script]]/settings.tcl
source $::env(ROOT)/flow/common/sram_clock.tcl
advance_sram_clocks $sram $sram_clock_target $sram_clock_minimum $sram_clock_buffer

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en free while repairing, so that the shift paths of the chains get hold repair too
unset_case_analysis [get_ports scan_en]

# Repair setup at the slow corner, then hold at both. Hold keeps 0.1 ns in hand, which the SRAMs' data inputs
# needed after routing at the fast corner.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05

# Repair slew and load again, because the setup repair moves logic of the spine's timer and feeders across the
# SRAM pairs, and an o21ai_1 was left driving 300 um into a valley at 2.9 ns of slew against the kit's 2.5 ns. The
# margins cover the sign-off's slow corner, which takes the extracted capacitance 12% higher.
repair_design -slew_margin 15 -cap_margin 15

repair_timing -hold -hold_margin 0.10
puts "cts: timing repaired"

# Protect the tiles' pins, whose abstract has no antenna data: a diode beside each tile input and beside each gate
# that a tile drives
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode "tile_antenna_$::diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}
set reach [ord::microns_to_dbu 25.0]
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $::tile_name} continue
  set middle [expr {([[$tile getBBox] xMin] + [[$tile getBBox] xMax]) / 2}]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net [expr {$x < $middle ? $x - $reach : $x + $reach}] $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getInst] eq $tile} continue
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
global_connect
puts "cts: $diodes diodes at the tiles' pins"

# Legalize
detailed_placement
check_placement
puts "cts: detailed placement done"

# Timing with the tree, scan_en held again as in operation
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew > $out/cts_skew.rpt
foreach corner $top_corners {
  puts [format "cts: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -format full -digits 3 > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 3 > $out/cts_hold.rpt

write_db $out/cts.odb
write_def $out/cts.def
puts "cts: done"
