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
# TOP_CTS_SKEW, TOP_CTS_DIAMETER and TOP_CTS_LIFT give the variants that the run record *Closure: flow timing against
# sign-off, the ECO stage and the top's clock tree* compares (make top-tree-variants).
proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set cts_args [list -sink_clustering_size 8 {*}[cts_bound_options [setting TOP_CTS_SKEW 0.25] 0] -apply_ndr root_only]
if {[setting TOP_CTS_DIAMETER ""] ne ""} { lappend cts_args -sink_clustering_max_diameter $::env(TOP_CTS_DIAMETER) }

# Keep the SRAMs' BIST clock pins out of the tree, then join them to their A_CLK
source $::env(ROOT)/flow/common/sram_clock.tcl
set bist_clocks [detach_bist_clocks $sram]
clock_tree_synthesis {*}$cts_args
attach_bist_clocks $bist_clocks
puts "cts: clock tree built"
if {[setting TOP_CTS_LIFT 0]} {
  source [file dirname [info script]]/cts_lift.tcl
}

# Clock the SRAMs ahead of their read flops, by the lead of the settings
source [file dirname [info script]]/settings.tcl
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

# Balance the tree on trial global routes. The placement estimate takes the wires past the SRAM stack straight, but
# the router takes them round the SRAMs and through the crowded corridors beside them, which left the branch over the
# stack 0.2 ns late after routing. The route step routes afresh from the placement.
global_route -allow_congestion
estimate_parasitics -global_routing

# Find the tree cells above each register; branches that reach a tile clock pin stay as built
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]
      && ![get_property [get_cells [$inst getName]] is_clock_gate]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}
set register_paths {}
set tile_branches {}
set front [list [list [[$block findBTerm clk] getNet] {}]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net path
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [tree_output $inst]
      if {$output ne ""} {
        lappend next [list $output [concat $path [list [$inst getName]]]]
      } elseif {[$master getName] eq $::tile_name} {
        lappend tile_branches {*}$path
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend register_paths [list "[$inst getName]/[[$iterm getMTerm] getName]" $path]
      }
    }
  }
  set front $next
}

# Late register arrivals at the slow corner: their skew and mean, the branch of the latest register, and the mean
# arrival below each tree cell
proc register_spread {} {
  set times {}
  set latest {}
  set sums [dict create]
  set counts [dict create]
  foreach entry $::register_paths {
    lassign $entry pin path
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e20} continue
    lappend times $time
    if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $path] }
    foreach cell $path {
      dict set sums $cell [expr {[dict exists $sums $cell] ? [dict get $sums $cell] + $time : $time}]
      dict incr counts $cell
    }
  }
  set below [dict map {cell sum} $sums { expr {$sum / [dict get $counts $cell]} }]
  list [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $latest 1] $below
}

# The next size of a buffer or inverter, or "" at the largest
proc larger_size {master} {
  if {![regexp {^(sg13g2_(buf|inv))_([0-9]+)$} $master -> family kind size]} { return "" }
  set larger [[ord::get_db] findMaster ${family}_[expr {2 * $size}]]
  expr {$larger eq "NULL" ? "" : [$larger getName]}
}

# Make the highest cell of the latest register's branch whose registers come after the mean one size larger, and keep
# the size only where it narrows the skew by more than 2 ps
lassign [register_spread] skew mean branch below
puts [format "cts: late register skew %.3f ns on trial global routes" $skew]
set refused {}
set resized 0
while {1} {
  set chosen ""
  foreach cell $branch {
    set master [[[$block findInst $cell] getMaster] getName]
    if {[dict get $below $cell] <= $mean || $cell in $tile_branches || [list $cell $master] in $refused} continue
    set larger [larger_size $master]
    if {$larger ne ""} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} break
  replace_cell [get_cells $chosen] $larger
  lassign [register_spread] new_skew new_mean new_branch new_below
  if {$new_skew < $skew - 0.002} {
    puts [format "cts: %s from %s to %s, late register skew %.3f to %.3f ns" $chosen $master $larger $skew $new_skew]
    lassign [list $new_skew $new_mean $new_branch $new_below] skew mean branch below
    incr resized
  } else {
    replace_cell [get_cells $chosen] $master
    lappend refused [list $chosen $master]
  }
}
puts [format "cts: %d tree cells made larger, late register skew %.3f ns on trial global routes" $resized $skew]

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
