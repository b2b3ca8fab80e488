# Timing study of a routed level at one mode and corner

set root $::env(ROOT)
set level $::env(STUDY_LEVEL)
set mode $::env(STUDY_MODE)
set corner $::env(STUDY_CORNER)
set out $::env(STUDY_OUT)
file mkdir [file dirname $out]
source $root/flow/common/kit.tcl
set_thread_count $::env(THREADS)

# Corner names of the cells and the SRAMs; the sign-off names its parasitics after the cells' corner
lassign [dict get $corner_names $corner] cells memories
set parasitics $cells

# Read the level: a layout with its own parasitics, or the top linked with its tiles as in flat timing
if {$level eq "flat"} {
  read_kit_lefs
  read_liberty $kit_dir/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros { read_liberty $sram_dir/lib/${macro}_$memories.lib }
  read_verilog $::env(FLAT_TILE_RUN)/layout/final.v
  read_verilog $::env(FLAT_TOP_RUN)/layout/final.v
  link_design -hier $top_name
  read_spef $::env(FLAT_TOP_RUN)/parasitics/$parasitics.spef
  foreach tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3} {
    read_spef -path $tile $::env(FLAT_TILE_RUN)/parasitics/$parasitics.spef
  }
} else {
  read_db $::env(STUDY_DB)
  read_kit_libs $corner
  if {$level eq "top"} {
    read_liberty [file dirname $::env(TILE_LIB)]/${tile_name}_$corner.lib
  }
  read_spef $::env(STUDY_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
set_propagated_clock [all_clocks]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
puts "study: $level $mode $corner, period [format %.3f $period] ns, [llength [get_cells -hierarchical *]] instances"

# Tile instance that holds a pin in the flat netlist, or "top"
proc owner {name} {
  expr {[regexp {^(u_tile_[0-9]+)/} $name -> tile] ? $tile : "top"}
}

# Write the endpoints, worst first, and the worst path of each failing one. The list's first line holds the
# figures that the grouping checks it against.
proc write_endpoints {side count prefix} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]]
  set file [open ${prefix}_$check.txt w]
  puts $file [format "# study level=%s mode=%s corner=%s check=%s period=%.3f endpoints=%d failing=%d wns=%.4f tns=%.4f" \
    $::level $::mode $::corner $check $::period $count $failing [worst_slack -$side] [total_negative_slack -$side]]
  close $file
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 4 >> ${prefix}_$check.txt
  report_checks -path_delay $side -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format json -digits 4 > ${prefix}_$check.json
  puts [format "study: %s %s %s %s WNS %.4f ns, TNS %.4f ns, %d failing endpoints" $::level $::mode $::corner \
    $check [worst_slack -$side] [total_negative_slack -$side] $failing]
}

write_endpoints max $::env(STUDY_PATHS) $out
write_endpoints min $::env(STUDY_PATHS) $out

# Clock and SRAM figures belong to the operating mode
if {$mode ne "func"} { exit }

# A timing figure that is there and not infinite
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Clock arrival at a pin, midway between early and late
proc mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} { return "" }
  expr {($early + $late) / 2}
}

# Clock arrival of every rising-edge register; SRAMs, clock gates and tiles left out
set arrivals {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate] || [get_property $cell ref_name] eq "ctp_tile"} continue
  set time [mean_arrival $pin]
  if {$time ne ""} { dict lappend arrivals [owner [get_full_name $pin]] $time }
}
set file [open ${out}_clocks.txt w]
puts $file [join {part registers min max mean spread} \t]
set all {}
dict for {part values} $arrivals {
  lappend all {*}$values
  set mean($part) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $file [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $part [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $mean($part) [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
if {[dict size $arrivals] > 1} {
  puts $file [format "all\t%d\t%.4f\t%.4f\t%.4f\t%.4f" [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
foreach pin [get_pins -hierarchical -quiet */clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "ctp_tile" && ![get_property $pin is_hierarchical]} continue
  puts $file [format "%s\tclock pin\t%.4f" [get_full_name $pin] [mean_arrival $pin]]
}
close $file
puts "study: register clock arrivals of [llength $all] registers into ${out}_clocks.txt"

source $root/scripts/capture_pins.tcl

# Worst slack of a list of pins and the pin that has it; unconstrained pins are left out
proc worst_pin {pins side} {
  set worst 1e30
  set name "-"
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[finite $slack] && $slack < $worst} {
      set worst $slack
      set name [get_property $pin name]
    }
  }
  list $worst $name
}

# Each SRAM: its clock against the registers that capture its read data, and the worst slack on either side of it
set file [open ${out}_srams.txt w]
puts $file [join {sram clock capture_min capture_max read_slack read_pin read_end address_slack address_pin data_slack data_pin} \t]
set side [expr {$corner eq "slow" ? "max" : "min"}]
foreach macro $macros {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $macro"] {
    set name [get_full_name $cell]
    set outputs [get_pins $name/A_DOUT*]
    set captures {}
    foreach pin $outputs {
      foreach clock_pin [capture_clock_pins $pin] { lappend captures [mean_arrival $clock_pin] }
    }
    lassign [worst_pin $outputs $side] read_slack read_pin
    set read [lindex [find_timing_paths -path_delay $side -from $outputs -group_path_count 1 -endpoint_path_count 1] 0]

    # Split the inputs into address and controls, and write data with its mask
    set address {}
    set data {}
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
      if {[string match {A_DIN*} [get_property $pin name]] || [string match {A_BM*} [get_property $pin name]]} {
        lappend data $pin
      } else {
        lappend address $pin
      }
    }
    lassign [worst_pin $address $side] address_slack address_pin
    lassign [worst_pin $data $side] data_slack data_pin
    puts $file [format "%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%s\t%.4f\t%s\t%.4f\t%s" $name [mean_arrival [get_pins $name/A_CLK]] \
      [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] $read_slack $read_pin \
      [get_full_name [get_property $read endpoint]] $address_slack $address_pin $data_slack $data_pin]
  }
}
close $file
puts "study: SRAM clocks and slacks into ${out}_srams.txt"

# Tile port budgets: the flat paths through each tile pin, split at the pin and counted from the tile's mean clock
# arrival. The tile's side of a port net is short, so the net is counted outside.
if {$level ne "flat" || $corner ne "slow"} { exit }

# Budget figures: the constraints' setup uncertainty and the margin that flat timing keeps over the tile's own
set setup_uncertainty 0.2
set margin $::env(STUDY_PORT_MARGIN)
set budget {}
foreach tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3} {
  foreach pin [get_pins $tile/*] {
    set port [get_property $pin name]
    if {$port eq "clk"} continue
    set arrival [get_property $pin arrival_max]
    set required [get_property $pin required_max]
    if {![finite $arrival] || ![finite $required]} continue
    set before [expr {$arrival - $mean($tile)}]
    set after [expr {$period - $setup_uncertainty - ($required - $mean($tile))}]
    set base [regsub {\[[0-9]+\]$} $port ""]
    set group [expr {[string match scan_* $base] || $base eq "rst_n" ? $base : [lindex [split $base _] 0]}]
    set direction [get_property $pin direction]
    lassign [expr {$direction eq "input" ? [list $before $after] : [list $after $before]}] outside inside
    dict lappend budget [list $group $direction] [list $outside $inside "$tile/$port" $pin]
  }
}
set file [open ${out}_ports.txt w]
puts $file [join {group direction pins outside outside_pin inside inside_pin slack worst_path lowest highest share tile_slack top_margin} \t]
dict for {key entries} $budget {
  lassign $key group direction
  set outside [lindex [lsort -real -decreasing -index 0 $entries] 0]
  set inside [lindex [lsort -real -decreasing -index 1 $entries] 0]
  set paths [find_timing_paths -path_delay max -through [lmap entry $entries { lindex $entry 3 }] \
    -group_path_count 1 -endpoint_path_count 1]
  set worst [get_property [lindex $paths 0] slack]
  set worst_path "[get_full_name [get_property [lindex $paths 0] startpoint]] -> [get_full_name [get_property [lindex $paths 0] endpoint]]"

  # Put the share midway between the outside's worst delay plus the margin and what the inside's worst path leaves
  set lowest [expr {[lindex $outside 0] + $margin}]
  set highest [expr {$period - $setup_uncertainty - [lindex $inside 1]}]
  set share [expr {round(($lowest + $highest) / 2 / 0.05) * 0.05}]
  puts $file [format "%s\t%s\t%d\t%.4f\t%s\t%.4f\t%s\t%.4f\t%s\t%.4f\t%.4f\t%.2f\t%.4f\t%.4f" $group $direction \
    [llength $entries] [lindex $outside 0] [lindex $outside 2] [lindex $inside 1] [lindex $inside 2] $worst $worst_path \
    $lowest $highest $share [expr {$highest - $share}] [expr {$share - [lindex $outside 0]}]]
}
close $file
puts "study: tile port budgets into ${out}_ports.txt"
