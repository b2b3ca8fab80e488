# Read a level's clock tree at one corner: levels, arrivals, skew by kind and the chains to chosen sinks
#   TREE_DB       layout (.odb of the flow)
#   TREE_CORNER   corner of the cells and SRAMs
#   TREE_SPEF     parasitics of that corner, or placement or global_routing to estimate them
#   TREE_SDC      constraints
#   TREE_TILE_LIB the tile's timing view of this corner, at the top only
#   TREE_OUT      report file

source $::env(ROOT)/flow/common/kit.tcl
set_thread_count $::env(THREADS)
read_db $::env(TREE_DB)
read_kit_libs $::env(TREE_CORNER)
if {[info exists ::env(TREE_TILE_LIB)]} {
  read_liberty $::env(TREE_TILE_LIB)
}
set parasitics $::env(TREE_SPEF)
if {$parasitics ni {placement global_routing}} {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)

# Estimate the wires of a placed tree or of its global routes on the layers that the flow routes on
if {$parasitics in {placement global_routing}} {
  source $rc_script
  set_routing_layers -signal Metal2-Metal5
  estimate_parasitics -$parasitics
}

set block [ord::get_db_block]
proc um {dbu} { format %.0f [ord::dbu_to_microns $dbu] }
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} { return -1 }
  return $value
}

# Walk the tree from the clock port: every cell whose input sits on a clock net, level by level
set out [open $::env(TREE_OUT) w]
set front [list [[$block findBTerm clk] getNet]]
set level 0
set parent [dict create]
set feeder [dict create]
set sinks {}
while {[llength $front]} {
  set next {}
  set cells {}
  foreach net $front {
    set driver [$net getFirstOutput]
    set driver [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set outputs [lmap other [$inst getITerms] { expr {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL" ? $other : [continue]} }]
      set name [$inst getName]
      # Count the buffers that drive the early SRAM clocks as tree cells, so that the SRAMs stay sinks of their own
      set is_tree [expr {[string match clkbuf* $name] || [string match sram_clock_*_buffer $name] || [string match *u_gate* $name]
        || [string match *_gate.u_cell $name]}]
      if {$is_tree && [llength $outputs] == 1 && ![$master isBlock]} {
        lappend cells $inst
        dict set parent $name [list $level [$master getName] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
        dict set feeder $name $driver
        lappend next [[lindex $outputs 0] getNet]
      } elseif {![string match sg13g2_antenna* [$master getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $level "$name/[[$iterm getMTerm] getName]" [$master getName] [um $x] [um $y] $driver]
      }
    }
  }
  if {[llength $cells]} {
    set masters [dict create]
    foreach inst $cells { dict incr masters [[$inst getMaster] getName] }
    puts $out "level $level: [llength $cells] cells ([join [lmap {m n} [dict get $masters] { string cat $n " " $m }] {, }])"
  }
  set front $next
  incr level
}

# Sinks by kind: registers, SRAM clock pins, tile clock pins
set kinds [dict create]
foreach sink $sinks {
  lassign $sink depth pin master x y
  set kind [expr {$master eq $::tile_name ? "tile" : ([string match RM_* $master] ? "sram" : "register")}]
  dict lappend kinds $kind [list [arrival $pin] $depth $pin $x $y]
}
dict for {kind list} $kinds {
  set sorted [lsort -real -index 0 $list]
  set arrivals [lmap entry $sorted { lindex $entry 0 }]
  set depths [lmap entry $sorted { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $out [format "%s: %d sinks, arrival %.3f to %.3f ns (mean %.3f), depth %d to %d" $kind [llength $sorted] \
    [lindex $arrivals 0] [lindex $arrivals end] $mean [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  set shown [expr {$kind eq "register" ? [list [lindex $sorted 0] [lindex $sorted end]] : $sorted}]
  foreach entry $shown {
    lassign $entry time depth pin x y
    puts $out [format "  %.3f ns depth %d at (%s, %s) %s" $time $depth $x $y $pin]
  }
}

# The chain of tree cells to each shown sink, from the port
proc chain {pin} {
  set names {}
  set iterm [[ord::get_db_block] findITerm $pin]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set output [lmap other [$driver getITerms] { expr {[$other getIoType] eq "OUTPUT" ? $other : [continue]} }]
    lappend names [format "%s %s (%s, %s) %.3f" [$driver getName] [[$driver getMaster] getName] \
      [um [lindex [$driver getLocation] 0]] [um [lindex [$driver getLocation] 1]] \
      [arrival "[$driver getName]/[[$output getMTerm] getName]"]]
    set input [lmap other [$driver getITerms] { expr {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK" ? $other : [continue]} }]
    if {![llength $input]} break
    set net [[lindex $input 0] getNet]
  }
  set names [lreverse $names]
  set inverted 0
  set shown {}
  foreach line $names {
    lassign $line name master
    if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
    if {$inverted} {
      set output [lindex [lmap other [[[ord::get_db_block] findInst $name] getITerms] { expr {[$other getIoType] eq "OUTPUT" ? $other : [continue]} }] 0]
      set fall [get_property [get_pins "$name/[[$output getMTerm] getName]"] arrival_max_fall]
      set line [lreplace $line end end [format %.3f $fall]]
    }
    lappend shown $line
  }
  return $shown
}
dict for {kind list} $kinds {
  set sorted [lsort -real -index 0 $list]
  set shown [expr {$kind eq "register" ? [list [lindex $sorted 0] [lindex $sorted end]] : [list [lindex $sorted 0] [lindex $sorted end]]}]
  foreach entry $shown {
    puts $out "chain to [lindex $entry 2]:"
    foreach line [chain [lindex $entry 2]] { puts $out "  $line" }
  }
}

# Midway between early and late arrival, as the sign-off and the timing study take a register's clock
proc midway {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} { return "" }
  expr {($early + $late) / 2}
}

# Insertion delay of a block's clock pin: the rise of max_clock_tree_path in its timing view, at the pin's slew
proc insertion_delay {lib pin slew} {
  set file [open $lib]
  set library [read $file]
  close $file
  if {![regexp -indices "pin\\(\"?$pin\"?\\)" $library found]} { return 0.0 }
  set text [string range $library [lindex $found 1] end]
  set next [regexp -inline -indices {\n\s*pin\(} $text]
  if {[llength $next]} { set text [string range $text 0 [lindex $next 0 0]] }
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} { return 0.0 }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $library -> index]} { return [lindex [split $values ,] 0] }
  set index [split $index ,]
  set values [split $values ,]
  if {[llength $index] < 2} { return [lindex $values 0] }
  set i 1
  while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} { incr i }
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Nearest clock gate above a tree cell, or "" for an ungated branch
set gates [dict create]
proc gate_of {cell} {
  if {$cell eq ""} { return "" }
  if {![dict exists $::gates $cell]} {
    set gate [expr {[get_property [get_cells $cell] is_clock_gate] ? $cell : [gate_of [dict get $::feeder $cell]]}]
    dict set ::gates $cell $gate
  }
  dict get $::gates $cell
}

# Registers and tiles on midway arrivals, each tile pin with its view's insertion delay; the SRAMs stay apart
set registers {}
set tiles {}
set sram_pins {}
foreach sink $sinks {
  lassign $sink depth pin master x y driver
  set time [midway $pin]
  if {$time eq ""} continue
  if {$master eq $::tile_name} {
    set slew [get_property [get_pins $pin] slew_max_rise]
    set delay [expr {[info exists ::env(TREE_TILE_LIB)] ? [insertion_delay $::env(TREE_TILE_LIB) [lindex [split $pin /] end] $slew] : 0.0}]
    lappend tiles [list [expr {$time + $delay}] $pin $time $delay]
  } elseif {[string match RM_* $master]} {
    lappend sram_pins [list $time $pin $driver]
  } else {
    lappend registers [list $time $pin $driver $x $y]
  }
}
set registers [lsort -real -index 0 $registers]
set times [lmap entry $registers { lindex $entry 0 }]
set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
puts $out ""
puts $out "skew at midway arrivals, between early and late (ns)"
puts $out [format "  registers: %d, %.3f to %.3f (mean %.3f), skew %.3f" [llength $times] [lindex $times 0] [lindex $times end] \
  $mean [expr {[lindex $times end] - [lindex $times 0]}]]
foreach tile [lsort -real -index 0 $tiles] {
  lassign $tile time pin arrival delay
  puts $out [format "  tile %s: %.3f at the pin + %.3f insertion delay of its view = %.3f, %+.3f from the register mean" \
    $pin $arrival $delay $time [expr {$time - $mean}]]
}
set both [lsort -real -index 0 [concat [lmap entry $registers { list {*}[lrange $entry 0 1] register }] \
  [lmap entry $tiles { list {*}[lrange $entry 0 1] tile }]]]
lassign [lindex $both 0] first_time first_pin first_kind
lassign [lindex $both end] last_time last_pin last_kind
puts $out [format "  registers and tiles: %.3f to %.3f, skew %.3f" $first_time $last_time [expr {$last_time - $first_time}]]
if {[llength $sram_pins]} {
  set all [concat [lmap entry $both { lindex $entry 0 }] [lmap entry $sram_pins { lindex $entry 0 }]]
  puts $out [format "  with the SRAM clock pins and their leads: %.3f to %.3f, skew %.3f" [tcl::mathfunc::min {*}$all] \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
puts $out [format "  earliest: %.3f %s %s" $first_time $first_kind $first_pin]
puts $out [format "  latest: %.3f %s %s" $last_time $last_kind $last_pin]

# Branches of the earliest and latest, from the cell where they part
set early_chain [chain $first_pin]
set late_chain [chain $last_pin]
set shared 0
while {$shared < [llength $early_chain] && [lindex $early_chain $shared 0] eq [lindex $late_chain $shared 0]} { incr shared }
if {$shared} {
  puts $out "  the branches part below [lindex $early_chain [expr {$shared - 1}]]"
}
foreach {name branch} [list earliest $early_chain latest $late_chain] {
  puts $out "  $name branch:"
  foreach line [lrange $branch $shared end] { puts $out "    $line" }
}

# SRAM clock pins apart from the skew, each with its lead over its read flops at late arrivals as the tree step
# times it
source $::env(ROOT)/scripts/capture_pins.tcl
puts $out ""
puts $out "sram clock pins: midway arrival, ahead of the register mean, lead over the read flops at late arrivals, tap"
foreach entry [lsort -real -index 0 $sram_pins] {
  lassign $entry time pin driver
  set cell [join [lrange [split $pin /] 0 end-1] /]
  set flops [lsort -unique [concat {*}[lmap output [get_pins $cell/A_DOUT*] { capture_clock_pins $output }]]]
  set lead ""
  if {[llength $flops]} {
    set late [lmap flop $flops { get_property $flop arrival_max_rise }]
    set lead [format %.3f [expr {[tcl::mathop::+ {*}$late] / [llength $late] - [get_property [get_pins $pin] arrival_max_rise]}]]
  }
  set tap ""
  if {$driver ne ""} {
    foreach iterm [[$block findInst $driver] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { set tap [[$iterm getNet] getName] }
    }
  }
  puts $out [format "  %s %.3f, %.3f ahead, lead %s over %d flops, tap %s" $pin $time [expr {$mean - $time}] $lead \
    [llength $flops] $tap]
}

# Registers by their nearest clock gate: the groups that hold the earliest and the latest
set groups [dict create]
foreach entry $registers {
  lassign $entry time pin driver x y
  dict lappend groups [gate_of $driver] [list $time $x $y]
}
set rows {}
dict for {gate list} $groups {
  set times [lmap entry $list { lindex $entry 0 }]
  set count [llength $list]
  lappend rows [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / $count}] $count \
    [expr {round([tcl::mathop::+ {*}[lmap entry $list { lindex $entry 1 }]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap entry $list { lindex $entry 2 }]] / $count)}] \
    [expr {$gate eq "" ? "no clock gate" : $gate}]]
}
puts $out ""
puts $out "register groups by clock gate, the five with the latest and the five with the earliest register"
foreach row [concat [lrange [lsort -real -decreasing -index 1 $rows] 0 4] [lreverse [lrange [lsort -real -index 0 $rows] 0 4]]] {
  lassign $row first last average count x y gate
  puts $out [format "  %.3f to %.3f (mean %+.3f) %d registers about (%d, %d) %s" $first $last [expr {$average - $mean}] \
    $count $x $y $gate]
}

# Tree nets whose routes run far beyond the span of their pins, with the registers below them
set below [dict create]
foreach entry $registers {
  set cell [lindex $entry 2]
  while {$cell ne ""} {
    dict lappend below $cell [lindex $entry 0]
    set cell [dict get $feeder $cell]
  }
}
set detours {}
dict for {name place} $parent {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [$wire getLength]
    set times [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
    lappend detours [list [expr {[ord::dbu_to_microns [expr {$length - $span}]]}] [um $length] [um $span] [lindex $place 0] \
      $name [llength $times] [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] - $mean : 0.0}]]
  }
}
if {[llength $detours]} {
  puts $out ""
  puts $out "tree nets routed furthest beyond the span of their pins: route, span, level, driver, registers below"
  foreach row [lrange [lsort -real -decreasing -index 0 $detours] 0 9] {
    lassign $row extra length span depth name count offset
    puts $out [format "  %s um over %s um, level %d, %s, %d registers at %+.3f from the mean" $length $span $depth $name \
      $count $offset]
  }
}
close $out
puts "tree: $::env(TREE_OUT)"
