# Read a routed level's clock tree at one corner: levels, arrivals and the chains to chosen sinks
#   TREE_DB       layout (.odb of the flow)
#   TREE_CORNER   corner of the cells and SRAMs
#   TREE_SPEF     parasitics of that corner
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
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)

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
set sinks {}
while {[llength $front]} {
  set next {}
  set cells {}
  foreach net $front {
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
        lappend next [[lindex $outputs 0] getNet]
      } elseif {![string match sg13g2_antenna* [$master getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $level "$name/[[$iterm getMTerm] getName]" [$master getName] [um $x] [um $y]]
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
close $out
puts "tree: $::env(TREE_OUT)"
