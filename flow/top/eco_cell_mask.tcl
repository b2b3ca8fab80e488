# ctp_top cell mask ECO

source $::env(ROOT)/flow/common/eco.tcl
set top_corners $eco_corners
source [file dirname [info script]]/setup.tcl
set out $::env(ECO_OUT)
file mkdir $out/reports

set max_fanout 8

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the layout" }
  return $net
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
  return $inst
}

# Timing report of one layout
if {$::env(ECO_STEP) eq "report"} {
  read_db $::env(ECO_DB)
  eco_report
  exit
}

# Repair round: ECO_FROM.odb on its own parasitics into ECO_TO.odb
if {$::env(ECO_STEP) eq "repair"} {
  read_db $out/$::env(ECO_FROM).odb
  eco_read_parasitics $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.30
  set_global_routing_layer_adjustment Metal3 0.20
  set_global_routing_layer_adjustment Metal4-Metal5 0.15

  # Keep every start cell in place and unchanged, and every start net that the change left alone, out of the
  # repair, so that the repair works on the change's own cells and on the nets that it joined
  set file [open $out/reports/insert_kept.txt]
  set kept_cells 0
  set kept_nets 0
  set held {}
  foreach line [split [read $file] \n] {
    lassign $line kind name
    if {$kind eq "cell"} {
      set inst [inst_named $name]
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
      incr kept_cells
    } elseif {$kind eq "net"} {
      [net_named $name] setDoNotTouch 1
      incr kept_nets
    }
  }
  close $file
  puts "eco: $kept_cells start cells and $kept_nets untouched start nets kept out of the repair"

  # Repair with scan_en free, so that the shift paths keep their hold repair
  unset_case_analysis [get_ports scan_en]
  set changes [eco_repair 0.05 0.05 {sg13g2_fill_1 sg13g2_fill_2} Metal2 Metal5 $out/eco_drc.rpt]
  set_case_analysis 0 [get_ports scan_en]
  foreach inst $held { $inst setPlacementStatus PLACED }
  dict set changes antennas [check_antennas -report_file $out/eco_antenna.rpt]
  puts "eco: $changes"

  # Counts of the whole stage, over its rounds
  if {[info exists ::env(ECO_EARLIER)]} {
    set file [open $::env(ECO_EARLIER)]
    foreach line [split [read $file] \n] {
      if {[llength $line] != 2} continue
      lassign $line key value
      if {$key in {violations antennas}} continue
      dict incr changes $key $value
    }
    close $file
  }
  eco_write_changes $out/reports/$::env(ECO_TO)_changes.txt $changes
  write_db $out/$::env(ECO_TO).odb
  write_def $out/$::env(ECO_TO).def
  puts "eco: done"
  exit
}

# Final layout, DEF and netlist, with the fill that the repair placed
if {$::env(ECO_STEP) eq "final"} {
  read_db $out/eco.odb
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  source $rc_script
  check_placement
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
  puts "final: done"
  exit
}

# Insert step: the change added to release 1.0's final layout, and routed

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $rc_script
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Record the start cells and nets, and lift the fill
lassign [eco_snapshot] cells_before nets_before
remove_fillers
global_route -start_incremental
set start_insts [$block getInsts]
set start_names [dict create]
foreach inst $start_insts { dict set start_names [$inst getName] 1 }
puts "insert: [llength $start_insts] start cells"

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} { error "insert: no cell $name" }
  return $found
}


proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_point {iterm} {
  center [$iterm getInst]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Cells of the change, each named and tracked for placement
set new_insts {}
# Brackets in names are stored escaped, as the netlist reader stores the release 1.0 names
proc stored_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc new_inst {master_name name} {
  set inst [odb::dbInst_create $::block [master $master_name] [stored_name $name]]
  if {$inst eq "NULL"} { error "insert: can't create $name" }
  lappend ::new_insts $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [stored_name $name]]
  if {$net eq "NULL"} { error "insert: can't create net $name" }
  $net setSigType SIGNAL
  return $net
}

# Read the change's netlist: one instance a record, {master name {pin net ...}}

proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cells {}
  foreach {all cell name body} [regexp -all -inline {(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      lappend pins $pin [string trim [string map {\\ {}} $net]]
    }
    lappend cells [list $cell [string trim [string map {\\ {}} $name]] $pins]
  }
  return $cells
}

set change [read_netlist $::env(ECO_NETLIST)]
source $::env(ROOT)/flow/common/scan_twins.tcl
set new_flops {}
puts "insert: [llength $change] cells in the change's netlist"

# Frozen register outputs that the change's ports read
set port_sources {
  core_rst_n   u_reset_pipe.core_rst_n
  pin_valid    u_ingest.u_port.pin_valid
  read_busy    u_cfg_regs.read_busy
  merged_valid u_record_merge.merged_valid
}
for {set bit 0} {$bit < 2} {incr bit} {
  lappend port_sources "pin_type\[$bit\]" "u_ingest.u_port.pin_type\[$bit\]"
}
for {set bit 0} {$bit < 72} {incr bit} {
  lappend port_sources "pin_data\[$bit\]" "u_ingest.u_port.pin_data\[$bit\]"
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend port_sources "merged_head\[$bit\]" "u_record_merge.merged_data\[[expr {54 + $bit}]\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend port_sources "bank_count_0\[$bit\]" "u_cell_map.bank_count\[0\]\[$bit\]"
  lappend port_sources "bank_count_1\[$bit\]" "u_cell_map.bank_count\[1\]\[$bit\]"
}

# Name the change's cells: registers and clock gates as in the patched RTL's synthesis, the rest with a prefix
proc change_name {name} {
  if {[string match u_cell_mask.* $name]} { return u_cell_map.$name }
  return eco_mask_[string trim $name _]
}

# Nets of the change, created on first use; ports map to frozen nets or to the join points
set change_nets [dict create]
set port_loads [dict create]
set tie_loads {}
set clock_gates {}
set scan_en_loads {}
proc change_net {name} {
  if {![dict exists $::change_nets $name]} {
    dict set ::change_nets $name [new_net eco_mask_net_[string trim [string map {\[ _ \] {} . _} $name] _]]
  }
  dict get $::change_nets $name
}

# Find the change's tie net, the only net that a tie cell drives
set tie_nets {}
foreach cell $change {
  lassign $cell master_name name pins
  if {$master_name eq "sg13g2_tiehi"} { lappend tie_nets [dict get $pins L_HI] }
}

foreach cell $change {
  lassign $cell master_name name pins
  if {$master_name in {sg13g2_tiehi sg13g2_tielo}} continue
  if {[dict exists $scan_twins $master_name]} {
    set inst [new_inst [dict get $scan_twins $master_name] [change_name $name]]
    lappend new_flops $inst
  } else {
    set inst [new_inst $master_name [change_name $name]]
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "insert: $master_name has no pin $pin" }
    if {$net eq "clk"} {
      if {$master_name ne "sg13g2_slgcp_1"} { error "insert: $name takes clk but is no clock gate" }
      lappend clock_gates $inst
    } elseif {$net eq "scan_en"} {
      lappend scan_en_loads $iterm
    } elseif {$net in $tie_nets} {
      lappend tie_loads $iterm
    } elseif {[dict exists $port_sources $net]} {
      dict lappend port_loads $net $iterm
    } elseif {$net eq "masked" || [string match mask_read* $net]} {
      $iterm connect [change_net $net]
    } elseif {[string match {u_cell_mask.*} $net]} {
      # register outputs keep the patched RTL's names
      if {[dict exists $change_nets $net]} {
        $iterm connect [dict get $change_nets $net]
      } else {
        set named [new_net u_cell_map.$net]
        dict set change_nets $net $named
        $iterm connect $named
      }
    } else {
      $iterm connect [change_net $net]
    }
  }
}
puts "insert: [llength $new_insts] cells of the change, [llength $clock_gates] clock gates, [llength $tie_loads] tied pins"

# Join the mask bit to the map's entry data, ahead of each buffer tree to the 256 bank entries

proc is_repeater {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  string match {sg13g2_inv_*} [[$inst getMaster] getName]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Trace a pin back through buffers and inverters to the net that the logic drives, with its polarity
proc entry_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { error "insert: [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list $net $inverted]
    }
  }
}

set masked [change_net masked]
set roots [dict create]
for {set bank 0} {$bank < 2} {incr bank} {
  for {set cell 0} {$cell < 128} {incr cell} {
    for {set bit 0} {$bit < 19} {incr bit} {
      set flop [inst_named "u_cell_map.g_bank\[$bank\].g_cell\[$cell\].value\[$bit\]\$_DFF_P_"]
      lassign [entry_root [$flop findITerm D]] net inverted
      dict set roots [$net getName] [list $inverted $bit]
    }
  }
}

# The hit's roots feed most energy roots, whose AND with the hit then masks them too; only an energy root
# that takes no patched hit gets a gate of its own
proc traced_inputs {net} {
  set inst [[driver_iterm $net] getInst]
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [[lindex [entry_root $iterm] 0] getName] : [continue]} }
}
set hit_roots [dict keys [dict filter $roots script {name entry} { expr {[lindex $entry 1] == 18} }]]
set patched {}
dict for {name entry} $roots {
  lassign $entry inverted bit
  if {$bit == 18} {
    lappend patched $name
  } else {
    set inputs [traced_inputs [net_named $name]]
    if {![llength [lmap input $inputs { expr {$input in $hit_roots ? $input : [continue]} }]]} { lappend patched $name }
  }
}

# Move the root's driver to a new net and drive the root through a gate: AND with the mask clear, or OR with
# the mask where the root carries the inverted bit
set patch_gates 0
dict for {name entry} $roots {
  lassign $entry inverted bit
  if {$name ni $patched} {
    puts "insert: entry bit $bit root $name is masked through the hit"
    continue
  }
  set net [net_named $name]
  set driver [driver_iterm $net]
  set before [new_net eco_mask_entry_$patch_gates]
  $driver disconnect
  $driver connect $before
  if {$inverted} {
    set gate [new_inst sg13g2_or2_2 eco_mask_entry_or_$patch_gates]
    [$gate findITerm A] connect $before
    [$gate findITerm B] connect $masked
    [$gate findITerm X] connect $net
  } else {
    set gate [new_inst sg13g2_nor2b_2 eco_mask_entry_and_$patch_gates]
    [$gate findITerm A] connect $masked
    [$gate findITerm B_N] connect $before
    [$gate findITerm Y] connect $net
  }
  incr patch_gates
  puts "insert: entry bit $bit root $name[expr {$inverted ? { (inverted)} : {}}]"
}

# OR the read-back into the answer register's data inputs
for {set bit 0} {$bit < 48} {incr bit} {
  set flop [inst_named "u_out_fifo.answer_data\[$bit\]\$_DFFE_PP_"]
  set data [$flop findITerm D]
  set before [$data getNet]
  set after [new_net eco_mask_answer_$bit]
  $data disconnect
  $data connect $after
  set gate [new_inst sg13g2_or2_1 eco_mask_answer_or_$bit]
  [$gate findITerm A] connect $before
  [$gate findITerm B] connect [change_net "mask_read\[$bit\]"]
  [$gate findITerm X] connect $after
  incr patch_gates
}
puts "insert: $patch_gates gates join the mask to the map entries and the read-back to the answer"


# Read the frozen registers: each port joins the register's output net, or a buffer net of it with room left

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

# The register's output net and the nets of its non-inverting buffers, nearest the register first
proc source_nets {name} {
  set nets [list [net_named $name]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

set taps 0
set port_buffers 0
set port_taps {}
dict for {port loads} $port_loads {
  set chosen ""
  foreach net [source_nets [dict get $port_sources $port]] {
    if {[load_count $net] + [llength $loads] <= $max_fanout} { set chosen $net; break }
  }
  if {$chosen eq ""} {
    # Too many loads for any net of the tree: take one place on it for a buffer of the change's own
    foreach net [source_nets [dict get $port_sources $port]] {
      if {[load_count $net] < $max_fanout} { set chosen $net; break }
    }
    if {$chosen eq ""} { error "insert: no net of [dict get $port_sources $port] has room for a load" }
    set buffer [new_inst sg13g2_buf_2 eco_mask_tap_$port_buffers]
    set tapped [new_net eco_mask_tap_net_$port_buffers]
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm X] connect $tapped
    set chosen $tapped
    incr port_buffers
  }
  foreach iterm $loads { $iterm connect $chosen }
  lappend port_taps [list $port $chosen $loads]
  incr taps
}
puts "insert: $taps ports joined to frozen register nets, $port_buffers through buffers of their own"

# Place the change's cells where their connections pull them, with every start cell locked

set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set position [dict create]
foreach inst $new_insts { dict set position [$inst getName] {} }

# Points of a cell's neighbours on nets of few pins, new cells at their present estimate
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[$neighbour getName] eq [$inst getName]} continue
      if {[dict exists $::position [$neighbour getName]]} {
        set point [dict get $::position [$neighbour getName]]
        if {$point ne {}} { lappend points $point }
      } else {
        lappend points [center $neighbour]
      }
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# Relax each new cell toward the mean of its neighbours
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set points [neighbour_points $inst]
    if {[llength $points]} {
      dict set position [$inst getName] [mean_point $points]
    }
  }
}
# The mask select and the read-back select are each packed around the gates that they feed, since their
# paths are the change's longest: the entry data gates at their roots' drivers, the read-back ORs at the
# answer register
proc driver_inst {net} {
  set driver [driver_iterm $net]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}
proc cone {net} {
  set found [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![dict exists $::position [$inst getName]] || [dict exists $found [$inst getName]]} continue
    if {[[$inst getMaster] isSequential]} continue
    dict set found [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  dict values $found
}
set packed [dict create]
foreach {group nets gates} [list \
    mask [list $masked] [lmap inst $new_insts { expr {[string match eco_mask_entry_* [$inst getName]] ? $inst : [continue]} }] \
    read [lmap bit [lsort -integer [lmap key [dict keys $change_nets {mask_read*}] { string trim [string range $key 9 end] {[]} }]] { change_net "mask_read\[$bit\]" }] \
      [lmap inst $new_insts { expr {[string match eco_mask_answer_or_* [$inst getName]] ? $inst : [continue]} }]] {
  set points {}
  foreach gate $gates {
    set anchor [lindex [neighbour_points $gate] 0]
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? [center [$load getInst]] : [continue]} }]
        if {[llength $loads]} { set anchor [mean_point $loads] }
      }
    }
    dict set position [$gate getName] $anchor
    dict set packed [$gate getName] 0
    lappend points $anchor
  }
  set target [mean_point $points]
  set members 0
  foreach net $nets {
    foreach inst [cone $net] {
      if {[dict exists $packed [$inst getName]]} continue
      dict set position [$inst getName] $target
      dict set packed [$inst getName] 1
      incr members
    }
  }
  puts "insert: $group select of $members cells packed at ([expr {[lindex $target 0] / $dbu}], [expr {[lindex $target 1] / $dbu}]) um"
}

# Free area in bins of 20 um, after the start cells, macros and tiles
set bin [expr {20 * $dbu}]
set core [$block getCoreArea]
set free [dict create]
for {set x [expr {[$core xMin] / $bin}]} {$x <= [$core xMax] / $bin} {incr x} {
  for {set y [expr {[$core yMin] / $bin}]} {$y <= [$core yMax] / $bin} {incr y} {
    dict set free "$x,$y" [expr {0.85 * $bin * $bin}]
  }
}
foreach inst $start_insts {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
      if {![dict exists $free "$x,$y"]} continue
      set width [expr {min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin)}]
      set height [expr {min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin)}]
      dict set free "$x,$y" [expr {[dict get $free "$x,$y"] - double($width) * $height}]
    }
  }
}

# Give each new cell the nearest bin with room to its target: the mask select and joins first, then clock
# gates and the flops, whose paths are less tight
proc place_rank {inst} {
  if {[dict exists $::packed [$inst getName]]} { return [dict get $::packed [$inst getName]] }
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} { return 4 }
  if {$name eq "sg13g2_slgcp_1"} { return 3 }
  return 2
}
set ranked [lsort -integer -index 0 [lmap inst $new_insts { list [place_rank $inst] $inst }]]
set unplaced 0
foreach entry $ranked {
  set inst [lindex $entry 1]
  set point [dict get $position [$inst getName]]
  if {$point eq {}} {
    incr unplaced
    set point [mean_point [dict values [dict filter $position value {?*}]]]
  }
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  lassign $point px py
  set bx [expr {$px / $bin}]
  set by [expr {$py / $bin}]
  set found ""
  for {set ring 0} {$ring < 60 && $found eq ""} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $free $key] || [dict get $free $key] < $area} continue
        set gap [expr {abs($dx) + abs($dy)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $key] }
      }
    }
    if {$best ne ""} { set found [lindex $best 1] }
  }
  if {$found eq ""} { error "insert: no room near [$inst getName]" }
  dict set free $found [expr {[dict get $free $found] - $area}]
  lassign [split $found ,] fx fy
  set x [expr {$fx * $bin + $bin / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$fy * $bin + $bin / 2 - [[$inst getMaster] getHeight] / 2}]
  dict set position [$inst getName] [list $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "insert: [llength $new_insts] cells set in free room near their connections ($unplaced without any)"

# Legalize only the change's cells
proc legalize_new {} {
  detailed_placement
  foreach inst $::new_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "insert: [$inst getName] was not placed" }
  }
}
legalize_new
puts "insert: the change's cells legalized among the locked start cells"

# A frozen register whose new loads lie far away drives them through a buffer at its own place, so that its
# release 1.0 loads keep a short net
set far_taps 0
foreach tap $port_taps {
  lassign $tap port net loads
  if {[string match eco_mask_tap_* [$net getName]]} continue
  set source [center [driver_inst $net]]
  if {[distance $source [mean_point [lmap iterm $loads { iterm_point $iterm }]]] < 60 * $dbu} continue
  set strength [expr {[string match merged_head* $port] || [string match bank_count* $port] ? 4 : 2}]
  set buffer [new_inst sg13g2_buf_$strength eco_mask_tap_$port_buffers]
  set tapped [new_net eco_mask_tap_net_$port_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tapped
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tapped
  }
  $buffer setLocation {*}$source
  $buffer setPlacementStatus PLACED
  incr port_buffers
  incr far_taps
}
puts "insert: $far_taps frozen registers drive their far new loads through a buffer"

# Clock: each new gate takes the clock from the nearest leaf of the tree with room, and drives a tree of its own

# Leaves of the main tree, with the number of tree cells above each
proc clock_depth {net} {
  set depth 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return $depth }
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk [$net getName]]} { lappend leaves [list $net [clock_depth $net]] }
}

# Each gate sits at the centre of its flops, and hangs on the shallowest leaf with room within 300 um, since
# its own tree adds two or three levels to the leaf's latency
set clock_joins {}
foreach gate $clock_gates {
  set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  lassign [mean_point [lmap sink $sinks { iterm_point $sink }]] x y
  $gate setLocation $x $y
  set best ""
  foreach entry $leaves {
    lassign $entry net depth
    if {[load_count $net] >= $max_fanout} continue
    set gap [distance [list $x $y] [iterm_point [driver_iterm $net]]]
    if {$gap > 300 * $dbu} continue
    set score [expr {$depth * 1000 * $dbu + $gap}]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $depth $gap] }
  }
  if {$best eq ""} { error "insert: no clock leaf with room near [$gate getName]" }
  lassign $best score leaf depth gap
  [$gate findITerm CLK] connect $leaf
  lappend clock_joins [$leaf getName]
  puts "insert: [$gate getName] on leaf [$leaf getName] at depth $depth, [expr {$gap / $dbu}] um from its buffer"
}

# Split sinks into groups of at most max_fanout by halving along the longer side
proc split_sinks {sinks} {
  if {[llength $sinks] <= $::max_fanout} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex [iterm_point $sink] 0 }]
  set ys [lmap sink $sinks { lindex [iterm_point $sink] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [iterm_point $a] $axis] - [lindex [iterm_point $b] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]
}

# Build one level of buffers over the sinks of a net, and repeat until the driver has few enough loads
set clock_buffers 0
proc build_branch {net} {
  while {1} {
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] <= $::max_fanout} return
    foreach group [split_sinks $sinks] {
      set buffer [new_inst sg13g2_buf_8 eco_mask_clkbuf_$::clock_buffers]
      set leaf [new_net eco_mask_clknet_$::clock_buffers]
      $leaf setSigType CLOCK
      incr ::clock_buffers
      foreach sink $group {
        $sink disconnect
        $sink connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      lassign [mean_point [lmap sink $group { iterm_point $sink }]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
}
foreach gate $clock_gates {
  set net [[$gate findITerm GCLK] getNet]
  $net setSigType CLOCK
  build_branch $net

  # Drive the branch from one strong buffer at the gate
  set buffer [new_inst sg13g2_buf_16 eco_mask_clkbuf_$clock_buffers]
  set branch [new_net eco_mask_clknet_$clock_buffers]
  $branch setSigType CLOCK
  incr clock_buffers
  foreach sink [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] {
    $sink disconnect
    $sink connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[center $gate]
  $buffer setPlacementStatus PLACED
}
puts "insert: $clock_buffers clock buffers under the new gates"

# Ties: one tie cell for each group of tied pins

proc place_near {inst iterms} {
  lassign [mean_point [lmap iterm $iterms { iterm_point $iterm }]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set ties 0
foreach group [split_sinks $tie_loads] {
  set tie [new_inst sg13g2_tiehi eco_mask_tie_$ties]
  set net [new_net eco_mask_tie_net_$ties]
  [$tie findITerm L_HI] connect $net
  foreach iterm $group { $iterm connect $net }
  place_near $tie $group
  incr ties
}
puts "insert: $ties tie cells"

# Scan: the change's flops and gates take scan_en from a buffer on its nearest net with room, and each flop
# joins a chain right behind one of its release 1.0 flops

set scan_masters [dict values $scan_twins]
set scan_en_nets {}
foreach inst $start_insts {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && $net ni $scan_en_nets} { lappend scan_en_nets $net }
}
foreach flop $new_flops { lappend scan_en_loads [$flop findITerm SCE] }
set centre [mean_point [lmap flop $new_flops { center $flop }]]
set best ""
foreach net $scan_en_nets {
  if {[load_count $net] >= $max_fanout} continue
  set gap [distance $centre [iterm_point [driver_iterm $net]]]
  if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
}
if {$best eq ""} { error "insert: no scan_en net has room" }
set scan_buffer [new_inst sg13g2_buf_4 eco_mask_scan_en]
set scan_net [new_net eco_mask_scan_en_net]
[$scan_buffer findITerm A] connect [lindex $best 1]
[$scan_buffer findITerm X] connect $scan_net
foreach iterm $scan_en_loads { $iterm connect $scan_net }
$scan_buffer setLocation {*}$centre
$scan_buffer setPlacementStatus PLACED
puts "insert: [llength $scan_en_loads] scan enables from [[lindex $best 1] getName]"

# Release 1.0 flops with a scan successor, and that successor
set successors [dict create]
foreach inst $start_insts {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
      dict set successors [$inst getName] $iterm
    }
  }
}

# Chain of each release 1.0 flop, walked forward from the tile output that starts it
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [[$inst getMaster] getName] in $::scan_masters} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend found [list net [[$inst findITerm X] getNet]]
    } elseif {[is_inverter $inst]} {
      lappend found [list net [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set chain_of [dict create]
foreach tile [lsort [lmap inst $start_insts { expr {[[$inst getMaster] getName] eq "ctp_tile" ? [$inst getName] : [continue]} }]] {
  regexp {u_tile_(\d+)} $tile all tile_index
  for {set index 0} {$index < 4} {incr index} {
    set chain [expr {4 * $tile_index + $index}]
    set pending [list [[[inst_named $tile] findITerm "scan_out\[$index\]"] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach next [scan_next $net] {
        lassign $next kind object
        if {$kind eq "net"} {
          lappend pending $object
        } elseif {![dict exists $chain_of [$object getName]]} {
          dict set chain_of [$object getName] $chain
          lappend pending [[$object findITerm Q] getNet]
        }
      }
    }
  }
}
puts "insert: [dict size $chain_of] release 1.0 flops on chains from the tiles"

# Each chain takes an equal share of the new flops, so that the chains stay within 2% of each other as the
# floorplan target asks: every flop goes to the nearest release 1.0 flop of a chain with room left, the
# closest pairs first
set chains [lsort -unique [dict values $chain_of]]
set share [expr {int(ceil([llength $new_flops] / double([llength $chains])))}]
puts "insert: [llength $chains] chains take up to $share new flops each"
set anchors {}
dict for {name successor} $successors {
  if {[dict exists $chain_of $name]} { lappend anchors [list $name [dict get $chain_of $name] {*}[center [inst_named $name]]] }
}
set pairs {}
foreach flop $new_flops {
  lassign [center $flop] px py
  set nearest [dict create]
  foreach anchor $anchors {
    lassign $anchor name chain ax ay
    set gap [expr {abs($px - $ax) + abs($py - $ay)}]
    if {![dict exists $nearest $chain] || $gap < [lindex [dict get $nearest $chain] 0]} {
      dict set nearest $chain [list $gap $name]
    }
  }
  dict for {chain entry} $nearest {
    lappend pairs [list [lindex $entry 0] [$flop getName] [lindex $entry 1] $chain]
  }
}
set groups [dict create]
set taken [dict create]
set room [dict create]
foreach chain $chains { dict set room $chain $share }
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap flop_name anchor chain
  if {[dict exists $taken $flop_name] || [dict get $room $chain] == 0} continue
  dict set taken $flop_name 1
  dict incr room $chain -1
  dict lappend groups $anchor [inst_named $flop_name]
}
if {[dict size $taken] != [llength $new_flops]} { error "insert: [expr {[llength $new_flops] - [dict size $taken]}] new flops found no chain" }

set chain_growth [dict create]
dict for {name flops} $groups {
  set anchor [inst_named $name]
  set successor [dict get $successors $name]
  # order the group by nearest neighbour from the anchor
  set order {}
  set from [center $anchor]
  while {[llength $flops]} {
    set best 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[distance $from [center [lindex $flops $index]]] < [distance $from [center [lindex $flops $best]]]} { set best $index }
    }
    lappend order [lindex $flops $best]
    set from [center [lindex $flops $best]]
    set flops [lreplace $flops $best $best]
  }
  set previous [[$anchor findITerm Q] getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  $successor disconnect
  $successor connect $previous
  dict incr chain_growth [dict get $chain_of $name] [llength $order]
}
dict for {chain count} [lsort -stride 2 -integer -index 0 $chain_growth] {
  puts "insert: chain $chain takes $count new flops"
}

# Chain lengths for the shift test, in the form that the placement log gives them
set chains_out [open $out/reports/scan_chains.log w]
set old_log [open $::env(ECO_START_CHAINS)]
foreach line [split [read $old_log] \n] {
  if {[regexp {^scan: chain (\d+) (.*) -> (\d+) flops -> (.*)$} $line all chain head count tail]} {
    set grown [expr {$count + ([dict exists $chain_growth $chain] ? [dict get $chain_growth $chain] : 0)}]
    puts $chains_out "scan: chain $chain $head -> $grown flops -> $tail"
  }
}
close $old_log
close $chains_out

# Repair fanout and slew on the change's nets only, then legalize and route what changed

estimate_parasitics -placement
set frozen_nets {}
foreach net [$block getNets] {
  if {[string match eco_mask_* [$net getName]] || [string match u_cell_map.u_cell_mask.* [$net getName]]} continue
  if {[$net isDoNotTouch]} continue
  lappend frozen_nets $net
  $net setDoNotTouch 1
}
set frozen_insts [lmap inst $start_insts { expr {[$inst isDoNotTouch] ? [continue] : $inst} }]
foreach inst $frozen_insts { $inst setDoNotTouch 1 }
repair_design
foreach net $frozen_nets { $net setDoNotTouch 0 }
foreach inst $frozen_insts { $inst setDoNotTouch 0 }

set new_insts [lmap inst [$block getInsts] { expr {[dict exists $start_names [$inst getName]] ? [continue] : $inst} }]
legalize_new
foreach inst $locked { $inst setPlacementStatus PLACED }

# Count the change and route the nets that it touched
lassign [eco_snapshot] cells_after nets_after
set added [llength [lmap name [dict keys $cells_after] { expr {[dict exists $cells_before $name] ? [continue] : $name} }]]
set moved 0
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} { error "insert: start cell $name was removed" }
  if {[dict get $cells_after $name] ne $entry} { incr moved; puts "insert: start cell $name moved" }
}
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "insert: $added cells added, $moved start cells moved, [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/inserted_drc.rpt -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_routes $out/inserted_drc.rpt
set report [open $out/inserted_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $out/inserted_antenna.rpt]

# Start nets whose pins the change altered, for the record
set altered [open $out/reports/insert_altered_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[dict exists $nets_before $name]} { puts $altered $name }
}
close $altered

# Start cells, and start nets that the change left alone, for the repair step to keep
set kept [open $out/reports/insert_kept.txt w]
foreach name [dict keys $cells_before] { puts $kept "cell $name" }
dict for {name pins} $nets_before {
  if {![dict exists $touched $name]} { puts $kept "net $name" }
}
close $kept

set changes [open $out/reports/insert_changes.txt w]
puts $changes "added $added\nmoved $moved\nnets [dict size $touched]\nentry_and_answer_gates $patch_gates\nclock_buffers $clock_buffers\nties $ties\nport_buffers $port_buffers\nviolations $markers\nantennas $antennas"
puts $changes "clock_leaves [lsort -unique $clock_joins]"
close $changes
puts "insert: $markers router violations, $antennas antenna violations"

write_db $out/inserted.odb
write_def $out/inserted.def
puts "insert: done"
