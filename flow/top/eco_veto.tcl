# ctp_top veto ECO: the quiet condition wired from release 2.0's spare cells
#   ECO_STEP  wire: join the spares on ECO_START_DB and write patched.odb, patched.def and the plan report
#             final: read the spliced routing, check it and write final.odb, final.def and final.v
#             nets: report each changed net's wire, load, slew and slack on the final layout's extraction

if {$::env(ECO_STEP) eq "nets"} {
  source $::env(ROOT)/flow/common/eco.tcl
  set top_corners $eco_corners
}
source [file dirname [info script]]/setup.tcl
set out $::env(TOP_BUILD)
file mkdir $out/reports

# Each changed net of the final layout on its extracted parasitics: wire, load at the slow corner, the worst slew
# and, in each mode, the worst setup and hold slack of the paths through its driver over all corners
if {$::env(ECO_STEP) eq "nets"} {
  read_db $out/final.odb
  eco_read_parasitics $out/parasitics/final
  set ::clock_tree_built 1
  set block [ord::get_db_block]
  set list [open $out/changed_nets.txt]
  set names [split [string trim [read $list]] \n]
  close $list
  set figures [dict create]
  foreach mode {func shift} {
    read_sdc $::env(ROOT)/constraints/ctp_top_$mode.sdc
    foreach name $names {
      set net [get_nets -quiet [string map {\\ {}} $name]]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      dict set figures $name $mode [list [get_property $driver slack_max] [get_property $driver slack_min]]
      dict set figures $name slew [get_property $driver slew_max]
      dict set figures $name load [expr {1000.0 * [get_property $net capacitance]}]
    }
  }
  set report [open $out/reports/eco_nets.txt w]
  puts $report [format "%-40s %4s %8s %8s %8s %9s %9s %9s %9s" net pins wire_um load_ff slew_ns \
    func_setup func_hold shift_setup shift_hold]
  foreach name $names {
    if {![dict exists $figures $name]} {
      puts $report [format "%-40s %4d %8s  no driver, a tie without loads" $name \
        [llength [[$block findNet $name] getITerms]] -]
      continue
    }
    set wire [[$block findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$block getDefUnits]}]
    lassign [dict get $figures $name func] func_setup func_hold
    lassign [dict get $figures $name shift] shift_setup shift_hold
    puts $report [format "%-40s %4d %8.1f %8.1f %8.3f %9.3f %9.3f %9.3f %9.3f" $name \
      [llength [[$block findNet $name] getITerms]] $length [dict get $figures $name load] \
      [dict get $figures $name slew] $func_setup $func_hold $shift_setup $shift_hold]
  }
  close $report
  puts "nets: [llength $names] changed nets in $out/reports/eco_nets.txt"
  exit
}

if {$::env(ECO_STEP) eq "final"} {
  read_def $out/spliced.def
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  source $rc_script

  # Check the supplies, wires and antennas as the flow's final stage does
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

  write_db $out/final.odb
  write_def $out/final.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/final.v

  # Fail on any fault, after the files are written for a look
  if {$opens || $antennas || $markers} {
    error "final: the ECO's layout has faults"
  }
  puts "final: done"
  exit
}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Nets whose pins change, so that the router takes them again
set changed_nets {}
proc mark_changed {net} {
  if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
    lappend ::changed_nets [$net getName]
  }
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start layout"
  }
  return $inst
}

proc net_at {inst_name pin} {
  set iterm [[inst_named $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

# Tell whether a net's wire has a shape on a layer that the change must leave as it is. Such a net is never
# routed again, since the router keeps below Metal5.
set held_layers {Via4 Metal5 TopVia1 TopMetal1}
odb::dbWirePathItr held_paths
odb::dbWirePath held_path
odb::dbWirePathShape held_shape
proc on_held_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  held_paths begin $wire
  while {[held_paths getNextPath held_path]} {
    while {[held_paths getNextShape held_shape]} {
      set shape [held_shape cget -shape]
      set layers [list [[held_shape cget -layer] getName]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
      }
      foreach layer $layers {
        if {$layer in $::held_layers} {
          return 1
        }
      }
    }
  }
  return 0
}

# Buffers, inverters and the hold delay cells that repair put on scan paths
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the copy of a signal whose driver lies nearest a point, among the nets that buffers make of it, that have
# a load to spare under the Liberty's fanout limit and no wire on the held layers. The whole net is routed again, so a short branch off a near driver is wanted,
# not a tap on a long net. With load_pin, only nets that reach that pin of a scan flop count, so that a clock joins
# a leaf of its tree and not a trunk.
proc nearest_copy {net point {load_pin ""}} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  set best NULL
  set best_distance Inf
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set candidate [expr {$load_pin eq ""}]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $load_pin && [string match sg13g2_sdf* $master]} {
        set candidate 1
      }
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set driver [driver_of $net]
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    if {$candidate && $driver ne "NULL" && $loads < $::max_fanout && ![on_held_layers $net]} {
      set here [distance [centre [$driver getInst]] $point]
      if {$here < $best_distance} {
        set best $net
        set best_distance $here
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no copy of [$net getName] below the fanout limit without wires on [join $::held_layers {, }]"
  }
  return $best
}

set max_fanout 8

# Find the tie-high cell nearest a point with a load to spare
proc nearest_tie_high {point} {
  set best NULL
  set best_distance Inf
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
    if {[llength [[[$inst findITerm L_HI] getNet] getITerms]] > $::max_fanout} continue
    set here [distance [centre $inst] $point]
    if {$here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  return [[$best findITerm L_HI] getNet]
}

# Take a named spare, which must still be free
set spares_used {}
proc take_spare {name} {
  set inst [inst_named $name]
  if {![regexp {^spare_} $name] || $name in $::spares_used} {
    error "eco: $name is not a free spare"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco: spare $name already drives [[$iterm getNet] getName]"
    }
  }
  lappend ::spares_used $name
  return $inst
}

# Move a pin onto a net, off its tie or its old net. Spares and their ties are kept from repair by dont_touch,
# which odb also holds against edits, so it is lifted around the edit.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    mark_changed $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  mark_changed $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# The planned cells, in the order they are taken, each with its role, kind and pins
set plan {}
proc place_cell {role spare pins} {
  set inst [take_spare $spare]
  foreach {pin net} $pins {
    join_pin $inst $pin $net
  }
  lappend ::plan [list $role $inst $pins]
  return $inst
}

# Follow a chain from a flop to its scan output port. From each flop the search runs through the fanout's buffers
# and hold delay cells to the one scan input or scan output port that the chain reaches next.
proc chain_end {flop} {
  for {set step 0} {$step < 100000} {incr step} {
    set queue [list [[$flop findITerm Q] getNet]]
    set next NULL
    while {[llength $queue] && $next eq "NULL"} {
      set queue [lassign $queue net]
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
          return $chain
        }
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} {
          set next $inst
          break
        }
        if {$pin eq "A" && [is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    if {$next eq "NULL"} {
      error "eco: the chain after [$flop getName] ends without a scan output"
    }
    set flop $next
  }
  error "eco: the chain after [$flop getName] does not end"
}

# Top flops on each chain of the start, from its place log
set chain_flops [dict create]
set log [open $::env(ECO_START_CHAINS)]
foreach line [split [read $log] \n] {
  if {[regexp {^scan: chain (\d+) .* -> (\d+) flops -> } $line -> chain flops]} {
    dict set chain_flops $chain $flops
  }
}
close $log

# List the 150 scan flops nearest a new flop and every scan flop on its clock leaf, each with its chain, whether
# it shares the new flop's clock leaf, and its distance
proc chain_places {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  set here [centre $flop]
  set near {}
  foreach inst [$::block getInsts] {
    if {$inst eq $flop || [string first spare_ [$inst getName]] == 0} continue
    set scan [$inst findITerm SCD]
    if {$scan eq "NULL" || [$scan getNet] eq "NULL" || [on_held_layers [$scan getNet]]} continue
    lappend near [list [distance [centre $inst] $here] $inst]
  }
  set near [lsort -integer -index 0 $near]
  set chosen [lrange $near 0 149]
  foreach entry [lrange $near 150 end] {
    if {[[[lindex $entry 1] findITerm CLK] getNet] eq $leaf} {
      lappend chosen $entry
    }
  }
  return [lmap entry $chosen {
    lassign $entry there inst
    list $inst [chain_end $inst] [expr {[[$inst findITerm CLK] getNet] ne $leaf}] $there
  }]
}

# Put a new flop on a chain, ahead of one of its places: one on its own clock leaf if there is one, so that the
# scan path into the new flop sees the clock arrival that its old successor's hold repair was made for, and of
# those the one on the chain with the fewest top flops, then the nearest
proc chain_choice {places counts} {
  set keys [lmap place $places {
    lassign $place inst chain other_leaf there
    list $other_leaf [dict get $counts $chain] $there $inst $chain
  }]
  set choice [lindex [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keys]]] 0]
  lassign $choice other_leaf flops there inst chain
  return [list $flops $other_leaf $there $inst $chain]
}

proc stitch {flop places} {
  if {![llength $places]} {
    error "eco: no chain flop near [$flop getName]"
  }
  lassign [chain_choice $places $::chain_flops] flops other_leaf there best best_chain
  dict incr ::chain_flops $best_chain
  set link [[$best findITerm SCD] getNet]
  join_pin $flop SCD $link
  join_pin $best SCD [[$flop findITerm Q] getNet]
  lappend ::chain_inserts [list [$flop getName] [$link getName] [$best getName]]
}
set chain_inserts {}

# Join a new flop: its clock leaf and scan enable beside the given flop, its reset pin tied high, its output net
proc place_flop {role spare clock_of data output} {
  set reference [inst_named $clock_of]
  set inst [take_spare $spare]
  set here [centre $inst]
  join_pin $inst CLK [nearest_copy [[$reference findITerm CLK] getNet] $here CLK]
  join_pin $inst SCE [nearest_copy [[$reference findITerm SCE] getNet] $here SCE]
  join_pin $inst RESET_B [nearest_tie_high $here]
  join_pin $inst D $data
  join_pin $inst Q $output
  lappend ::plan [list $role $inst [list CLK [[$inst findITerm CLK] getNet] SCE [[$inst findITerm SCE] getNet] \
    RESET_B [[$inst findITerm RESET_B] getNet] D $data Q $output]]
  return $inst
}

# Release 2.0's cells that the change joins
set run_flop {u_cfg_regs.run$_SDFFE_PP0P_}
set pair_flop(0) {u_cell_map.g_pair_threshold[0].value[0]$_SDFF_PP1_}
set pair_flop(1) {u_cell_map.g_pair_threshold[1].value[0]$_SDFF_PP1_}
set stage1_flop {u_cluster_net.stage1_pair_threshold[0]$_DFF_P_}
set veto_flop {u_cluster_net.stage4_veto$_DFF_P_}
set answer_flop {u_out_fifo.answer_data[1]$_DFF_P_}

# Signals of release 2.0's logic, each named by a pin that reads it
#   write_enable    register write of CONTROL (run's load select)
#   write_data      word bit 25, data bit 1 of a configuration word; the word's own copies of it, gated by the
#                   word's valid, all run on Metal5, and a CONTROL write implies that valid
#   reset           core reset, active high (run's reset term)
#   control_select  address is CONTROL (run's read select)
#   register_answer the answer register loads the register read value (its input select)
#   bank_n          inverted snapshot bank (pair threshold select)
#   pairs_any       OR of the stage 3 pair flags (veto input)
set write_enable [net_at _50402_ B2]
set write_data [net_at {u_ingest.u_port.g_lane[1].value[9]$_DFF_P_} Q]
set reset_net [net_at _50403_ B]
set control_select [net_at _47530_ B]
set register_answer [net_at rebuffer8096 X]
set answer_input [net_at $answer_flop D]
set bank_n [net_at _48574_ A1]
set pairs_any [net_at $veto_flop D]
foreach bit {0 1 2 3 4 5 6} {
  set count($bit) [net_at "u_cluster_net.stage3_count\[$bit\]\$_DFF_P_" Q]
}

# New nets
foreach name {quiet quiet_load quiet_load_n quiet_d quiet_n read_select_n read_select answer_n answer bank_d bank0 bank1
              snapshot stage1 count_high count_mid count_upper count_low_n count_low veto_allow veto_n veto} {
  set net($name) [new_net eco_veto_$name]
}

# Shadow register beside run, loaded by the same CONTROL write and cleared by the same reset
set shadow [place_flop veto_quiet spare_sdfrbpq_10 $run_flop $net(quiet_d) $net(quiet)]
set here [centre $shadow]
place_cell load_mux spare_mux2_20 [list A0 $net(quiet) A1 [nearest_copy $write_data $here] S $write_enable \
  X $net(quiet_load)]
place_cell load_inv spare_inv_20 [list A $net(quiet_load) Y $net(quiet_load_n)]
place_cell reset_nor spare_nor2_10 [list A $net(quiet_load_n) B [nearest_copy $reset_net $here] Y $net(quiet_d)]

# Read-back of bit 1 where a register read of CONTROL loads the answer register: its input ORed with the shadow
set here [centre [inst_named spare_a21oi_9]]
place_cell read_nand spare_nand2_18 [list A [nearest_copy $control_select $here] B $net(quiet) Y $net(read_select_n)]
place_cell read_inv spare_inv_18 [list A $net(read_select_n) Y $net(read_select)]
place_cell read_or spare_a21oi_9 [list A1 [nearest_copy $register_answer $here] A2 $net(read_select) B1 $answer_input \
  Y $net(answer_n)]
place_cell answer_inv spare_inv_19 [list A $net(answer_n) Y $net(answer)]
join_pin [inst_named $answer_flop] D $net(answer)

# Bank copies beside the pair threshold, at each bank's first record, cleared by reset
set here [centre [inst_named spare_nor2_23]]
place_cell bank_inv spare_inv_46 [list A $net(quiet) Y $net(quiet_n)]
place_cell bank_nor spare_nor2_23 [list A $net(quiet_n) B [nearest_copy $reset_net $here] Y $net(bank_d)]
place_flop veto_quiet_bank0 spare_sdfrbpq_14 $pair_flop(0) $net(bank_d) $net(bank0)
place_flop veto_quiet_bank1 spare_sdfrbpq_8 $pair_flop(1) $net(bank_d) $net(bank1)
set here [centre [inst_named spare_mux2_28]]
place_cell snapshot_mux spare_mux2_28 [list A0 $net(bank1) A1 $net(bank0) S [nearest_copy $bank_n $here] \
  X $net(snapshot)]

# The network's stage 1, which holds the snapshot's condition until the next snapshot
place_flop stage1_veto_quiet spare_sdfrbpq_12 $stage1_flop $net(snapshot) $net(stage1)

# Stage 4 veto: pairs_any and not (quiet and count above 2), where above 2 is any of bits 6 to 2, or bits 1 and 0
place_cell count_nor_high spare_nor2_17 [list A $count(6) B $count(5) Y $net(count_high)]
place_cell count_nor_mid spare_nor2_12 [list A $count(4) B $count(3) Y $net(count_mid)]
place_cell count_nand spare_nand2_34 [list A $net(count_high) B $net(count_mid) Y $net(count_upper)]
place_cell count_aoi_low spare_a21oi_12 [list A1 $count(1) A2 $count(0) B1 $count(2) Y $net(count_low_n)]
place_cell count_inv_low spare_inv_35 [list A $net(count_low_n) Y $net(count_low)]
place_cell veto_oai spare_o21ai_17 [list A1 $net(count_upper) A2 $net(count_low) B1 $net(stage1) Y $net(veto_allow)]
place_cell veto_nand spare_nand2_24 [list A $pairs_any B $net(veto_allow) Y $net(veto_n)]
place_cell veto_inv spare_inv_24 [list A $net(veto_n) Y $net(veto)]
join_pin [inst_named $veto_flop] D $net(veto)

# Chains: the new flops take their places in the order that leaves the longest chain shortest, and then the
# links shortest, of every order tried
proc orders {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [orders [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
set places [dict create]
foreach record $plan {
  set inst [lindex $record 1]
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    dict set places $inst [chain_places $inst]
  }
}
set best_order {}
set best_cost {}
foreach order [orders [dict keys $places]] {
  set counts $chain_flops
  set length 0
  foreach inst $order {
    lassign [chain_choice [dict get $places $inst] $counts] flops other_leaf there best best_chain
    dict incr counts $best_chain
    incr length $there
  }
  set cost [list [tcl::mathfunc::max {*}[dict values $counts]] $length]
  if {![llength $best_cost] || [lindex $cost 0] < [lindex $best_cost 0] || \
      ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
    set best_order $order
    set best_cost $cost
  }
}
foreach inst $best_order {
  stitch $inst [dict get $places $inst]
}

# Chains of the start, each lengthened by the new flops that it now holds, in the place log's form
set added [dict create]
foreach record $chain_inserts {
  dict incr added [chain_end [inst_named [lindex $record 0]]]
}
set log [open $::env(ECO_START_CHAINS)]
set chains [open $out/reports/scan_chains.log w]
foreach line [split [read $log] \n] {
  if {[regexp {^(scan: chain (\d+) .* -> )(\d+)( flops -> .*)$} $line -> head chain flops tail]} {
    set more [expr {[dict exists $added $chain] ? [dict get $added $chain] : 0}]
    puts $chains "$head[expr {$flops + $more}]$tail"
  }
}
close $log
close $chains
puts "wire: new flops on chains [lsort -integer [dict keys $added]]"

# Free the pins of the used spares. They had no nets when release 2.0 was routed, so wires of other nets may pass
# over them on Metal2 and leave the router no way in. Every net with a Metal1, Via1 or Metal2 shape within 0.5 um of
# such a pin is routed again too.
set reach [expr {[$block getDefUnits] / 2}]
set pin_boxes {}
foreach name $spares_used {
  foreach iterm [[inst_named $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
proc overlaps_pin {x0 y0 x1 y1} {
  foreach box $::pin_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}
odb::dbWirePathItr pin_paths
odb::dbWirePath pin_path
odb::dbWirePathShape pin_shape
set neighbours {}
set kept_neighbours {}
foreach neighbour [$block getNets] {
  set wire [$neighbour getWire]
  if {$wire eq "NULL" || [lsearch -exact $changed_nets [$neighbour getName]] >= 0} continue
  set extent [$wire getBBox]
  if {$extent eq "NULL" || ![overlaps_pin [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]]} continue
  pin_paths begin $wire
  set near 0
  while {!$near && [pin_paths getNextPath pin_path]} {
    while {[pin_paths getNextShape pin_shape]} {
      set shape [pin_shape cget -shape]
      set layer [[pin_shape cget -layer] getName]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      }
      if {$layer in {Metal1 Metal2} && [overlaps_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set near 1
        break
      }
    }
  }
  if {$near && [on_held_layers $neighbour]} {
    lappend kept_neighbours [$neighbour getName]
  } elseif {$near} {
    lappend neighbours [$neighbour getName]
    mark_changed $neighbour
  }
}
puts "wire: [llength $neighbours] nets near the used spares' pins routed again, [llength $kept_neighbours] kept for\
  their wires on [join $held_layers {, }] ([join $kept_neighbours {, }])"

# Clear the wires of every changed net, for the router, which must not touch the held layers
foreach name $changed_nets {
  if {[on_held_layers [$block findNet $name]]} {
    error "eco: $name has wires on [join $held_layers {, }] and cannot be routed again"
  }
}
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Plan report: each cell with its place and pins, each changed net with its pins and its span
set report [open $out/reports/eco_plan.txt w]
puts $report "cell role, spare, master, x y (um), pins"
foreach record $plan {
  lassign $record role inst pins
  set box [$inst getBBox]
  set joined [lmap {pin pin_net} $pins { format "%s=%s" $pin [$pin_net getName] }]
  puts $report [format "%-18s %-18s %-16s %8.2f %8.2f  %s" $role [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [join $joined " "]]
}
puts $report "\nchain insertions: flop, scan input net, next flop"
foreach record $chain_inserts {
  puts $report "  [join $record {  }]"
}
puts $report "\nchanged nets: name, pins, half-perimeter (um)"
foreach name [lsort $changed_nets] {
  set changed [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$changed getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span 0.0
  if {[llength $xs] > 1} {
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  }
  puts $report [format "  %-40s %3d %8.1f" $name [llength [$changed getITerms]] $span]
}
close $report
puts "wire: [llength $plan] spare cells joined, [llength $changed_nets] nets to route"

set list [open $out/changed_nets.txt w]
puts $list [join [lsort $changed_nets] \n]
close $list
write_db $out/patched.odb
write_def $out/patched.def
puts "wire: done"
