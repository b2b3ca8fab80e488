# ECO on a routed level: time it on the sign-off's parasitics, repair, and route only what changed

set eco_corners {slow typ fast}

# Read each corner's SPEF, PREFIX_CORNER.spef
proc eco_read_parasitics {prefix} {
  foreach corner $::eco_corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# WNS, TNS and worst hold of each corner, into a file of lines: corner wns tns hold_wns hold_tns
proc eco_write_figures {path} {
  set lines [lmap corner $::eco_corners {
    format "%s %.4f %.4f %.4f %.4f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]
  }]
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
  puts "eco: [join $lines {; }]"
}

# The worst paths of each corner, setup and hold
proc eco_write_paths {prefix count} {
  foreach corner $::eco_corners {
    report_checks -path_delay max -corner $corner -group_path_count $count -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 > ${prefix}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count $count -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 > ${prefix}_hold_$corner.rpt
  }
}

# Time one mode of a read layout on its SPEFs (ECO_SPEF, ECO_SDC) and write its figures and worst paths
# (ECO_FIGURES); the level's script has read the layout and the views of every corner
proc eco_report {} {
  eco_read_parasitics $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  eco_write_figures $::env(ECO_FIGURES)
  eco_write_paths [file rootname $::env(ECO_FIGURES)] 20
}

proc eco_is_physical {master} {
  expr {[$master isBlock] || [$master isPad] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}
        || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]}
}

# Cells with their master and place, and nets with their pins
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[eco_is_physical $master]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return [list $cells $nets]
}

# Repair setup and hold to the margins, legalize only new and resized cells, and route the nets that changed
# in detail. Returns a dict of counts.
proc eco_repair {setup_margin hold_margin fill_cells bottom_layer top_layer drc_report} {
  set block [ord::get_db_block]
  lassign [eco_snapshot] cells_before nets_before

  set had_fill [expr {[llength [lmap inst [$block getInsts] { expr {[string match sg13g2_fill* [[$inst getMaster] getName]] ? 1 : [continue]} }]] > 0}]
  if {$had_fill} { remove_fillers }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Hold every unchanged cell in place while the new and resized ones are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Count the changes
  lassign [eco_snapshot] cells_after nets_after
  set added 0
  set resized 0
  set moved 0
  set changed_cells {}
  dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
      lappend changed_cells $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
      incr resized
      lappend changed_cells $name
    } elseif {[dict get $cells_before $name] ne $entry} {
      incr moved
      lappend changed_cells $name
    }
  }
  set removed [llength [lmap name [dict keys $cells_before] { expr {[dict exists $cells_after $name] ? [continue] : $name} }]]

  # Nets to route again: new, with other pins, or on a changed cell
  set touched [dict create]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
  }
  foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "eco: $added cells added, $resized resized, $moved moved, $removed removed; [dict size $touched] nets to route again ($destroyed had wires)"

  if {[dict size $touched]} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
  }
  if {$had_fill} {
    filler_placement $fill_cells
  }
  global_connect
  check_routes $drc_report
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report

  return [dict create added $added resized $resized moved $moved removed $removed nets [dict size $touched] violations $violations]
}

proc eco_write_changes {path changes} {
  set out [open $path w]
  dict for {key value} $changes { puts $out "$key $value" }
  close $out
}
