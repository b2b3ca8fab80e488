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

# Note the cells and nets and take out the fill, before a change that eco_finish routes. Returns what eco_finish
# needs.
proc eco_begin {} {
  set block [ord::get_db_block]
  lassign [eco_snapshot] cells_before nets_before
  set had_fill [expr {[llength [lmap inst [$block getInsts] { expr {[string match sg13g2_fill* [[$inst getMaster] getName]] ? 1 : [continue]} }]] > 0}]
  if {$had_fill} { remove_fillers }
  global_route -start_incremental
  list $cells_before $nets_before $had_fill
}

# Legalize only the new, resized and moved cells, route the nets that changed since eco_begin in detail, and fill
# again. Returns a dict of counts.
proc eco_finish {begun fill_cells bottom_layer top_layer drc_report} {
  set block [ord::get_db_block]
  lassign $begun cells_before nets_before had_fill

  # Hold every unchanged cell in place while the others are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[dict get $cells_before $name] ne [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]} continue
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

# Repair setup and hold to the margins, take out the cells left without loads, and route what changed. Returns a
# dict of counts.
proc eco_repair {setup_margin hold_margin fill_cells bottom_layer top_layer drc_report} {
  set begun [eco_begin]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set unloaded [remove_unloaded_cells]
  set changes [eco_finish $begun $fill_cells $bottom_layer $top_layer $drc_report]
  dict set changes unloaded [llength $unloaded]
  return $changes
}

# A cell that may go once its outputs drive nothing: no spare, tie, fill, tap, antenna cell or macro
proc eco_removable {inst} {
  set master [$inst getMaster]
  expr {![eco_is_physical $master] && ![string match spare_* [$inst getName]] && ![string match sg13g2_tie* [$master getName]]}
}

proc eco_outputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}

# Whether an output of a cell reaches an input pin or a port
proc eco_drives_something {inst} {
  foreach iterm [eco_outputs $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 1 }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst && [$load isInputSignal]} { return 1 }
    }
  }
  return 0
}

# Take out every cell whose outputs drive nothing, with the nets left without pins, and repeat, since a removed
# cell can leave its driver without loads. Returns the names, which the log lists.
proc remove_unloaded_cells {} {
  set block [ord::get_db_block]
  set removed {}
  while 1 {
    set unloaded [lmap inst [$block getInsts] {
      expr {[eco_removable $inst] && [llength [eco_outputs $inst]] && ![eco_drives_something $inst] ? $inst : [continue]}
    }]
    if {![llength $unloaded]} break
    foreach inst $unloaded {
      set nets [lmap iterm [eco_outputs $inst] { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
      puts "eco: removed [$inst getName] ([[$inst getMaster] getName]), whose outputs drive nothing"
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      }
    }
  }
  puts "eco: [llength $removed] cells without loads removed"
  return $removed
}

# Extract the layout as the sign-off does, with the command in ECO_EXTRACT, into PREFIX_CORNER.spef, and time it
# on the result
proc eco_extract {prefix} {
  file mkdir [file dirname $prefix]
  write_def $prefix.def
  exec env EXTRACT_DEF=$prefix.def EXTRACT_OUT=$prefix {*}$::env(ECO_EXTRACT) > $prefix.log 2>@1
  eco_read_parasitics $prefix
  puts "eco: extracted $prefix.def"
}

# Lead of every SRAM of a master over its read flops and the slew at its clock pin, then the lead of its BIST clock
# pin and whether that pin shares A_CLK's net, name by name
proc eco_sram_leads {master} {
  set leads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    dict set leads [$inst getName] [list [sram_lead $inst] [pin_slew $inst A_CLK] {*}[sram_bist_clock $inst]]
  }
  if {![dict size $leads]} { error "eco: no SRAM of $master in [[ord::get_db_block] getName]" }
  lsort -stride 2 -index 0 $leads
}

# What keeps an SRAM's clock pins out of a window, as a list of reasons
proc eco_lead_faults {entry window} {
  lassign $window lowest highest
  lassign $entry lead slew bist_lead shared
  set faults {}
  if {$lead < $lowest || $lead > $highest} { lappend faults "A_CLK outside" }
  if {!$shared} { lappend faults "A_BIST_CLK off the net of A_CLK" }
  if {$bist_lead eq ""} {
    lappend faults "no clock at A_BIST_CLK"
  } elseif {$bist_lead < $lowest || $bist_lead > $highest} {
    lappend faults "A_BIST_CLK outside"
  }
  return $faults
}

# SRAMs whose clock pins lie outside a window or apart
proc eco_leads_outside {leads window} {
  dict keys [dict filter $leads script {name entry} { llength [eco_lead_faults $entry $window] }]
}

# Lead window of the level, from its settings, or from SRAM_LEAD_WINDOW where a check names one
proc eco_lead_window {window} {
  if {[info exists ::env(SRAM_LEAD_WINDOW)] && $::env(SRAM_LEAD_WINDOW) ne ""} { return $::env(SRAM_LEAD_WINDOW) }
  return $window
}

# Print the lead and clock slew of each SRAM and the lead of its BIST clock pin against the window, and write them
# to a report, with the leads before the step where given. Returns the count of SRAMs outside the window or with
# their clock pins apart.
proc eco_check_leads {leads window report {before {}}} {
  lassign $window lowest highest
  set outside [eco_leads_outside $leads $window]
  set out [open $report w]
  puts $out [format "%-40s %7s %7s %7s %7s %7s %9s %7s  %s" sram lowest highest before lead slew bist_lead bist_net verdict]
  dict for {name entry} $leads {
    lassign $entry lead slew bist_lead shared
    set earlier -
    if {[dict exists $before $name]} { set earlier [format %.3f [lindex [dict get $before $name] 0]] }
    set bist -
    if {$bist_lead ne ""} { set bist [format %.3f $bist_lead] }
    set faults [eco_lead_faults $entry $window]
    set line [format "%-40s %7.3f %7.3f %7s %7.3f %7.3f %9s %7s  %s" $name $lowest $highest $earlier $lead $slew $bist \
      [expr {$shared ? "shared" : "apart"}] [expr {[llength $faults] ? "OUTSIDE ([join $faults {, }])" : "inside"}]]
    puts $out $line
    puts "sram lead: $line"
  }
  close $out
  puts "sram lead: [expr {[dict size $leads] - [llength $outside]}] of [dict size $leads] SRAMs with both clock leads within\
    $lowest to $highest ns on one net"
  llength $outside
}

# Bring every SRAM clock lead into its window on the routed tree. Each pass times the leads on the parasitics in
# use, moves the buffer of each SRAM outside the window to a new tap or size, routes the changed nets and extracts
# the layout again, into PREFIX_PASS_CORNER.spef. Returns the leads before and after.
proc eco_hold_sram_leads {master window max_slew masters passes prefix fill_cells bottom_layer top_layer drc_report} {
  set first [eco_sram_leads $master]
  set leads $first
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # A BIST clock pin apart from A_CLK is no matter of taps, so the check after the step reports it
    set outside [dict keys [dict filter $leads script {name entry} {
      expr {[lindex $entry 3] && [llength [eco_lead_faults $entry $window]]}
    }]]
    if {![llength $outside]} break
    puts "sram lead: pass $pass, [llength $outside] SRAMs outside [join $window { to }] ns"

    # Time the clocks of those SRAMs before any moves, then move their buffers
    set block [ord::get_db_block]
    set timings [lmap name $outside { sram_tap_timing [$block findInst $name] 3 12 }]
    set begun [eco_begin]
    foreach name $outside timing $timings {
      retap_sram_clock [$block findInst $name] $timing $window $max_slew $masters
    }

    # Route the changed nets and time the leads on their extraction
    eco_finish $begun $fill_cells $bottom_layer $top_layer $drc_report
    eco_extract ${prefix}_$pass
    set leads [eco_sram_leads $master]
  }
  list $first $leads
}

proc eco_write_changes {path changes} {
  set out [open $path w]
  dict for {key value} $changes { puts $out "$key $value" }
  close $out
}
