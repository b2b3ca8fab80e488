# ctp_top veto ECO: route the changed nets alone, every other wire held
#
# The detailed router moves the wires of neighbouring nets when it routes a few, so it runs in a scratch
# session of its own. There every wire that is not to change, inside a window round the change, becomes special
# wiring of its own net, every such net is made special so that no router takes it, and only the changed nets
# remain to route, below Metal5. Their routes are then spliced into the patched layout.

source $::env(ROOT)/flow/common/kit.tcl
set_thread_count $::env(THREADS)
set out $::env(TOP_BUILD)

read_kit_lefs
read_lef $::env(TILE_LEF)
read_def $out/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set list [open $out/changed_nets.txt]
set changed [split [string trim [read $list]] \n]
close $list

# Keep the routes inside a window round the changed nets' cells, with a margin, so that only the held wires in it
# need to become obstructions; routing blockages fill the rest of the die
set margin [expr {40 * [$block getDefUnits]}]
set window {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {![llength $window]} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $window x0 y0 x1 y1
    set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set die [$block getDieArea]
lassign $window x0 y0 x1 y1
set window [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
  [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
lassign $window x0 y0 x1 y1
foreach layer {Metal2 Metal3 Metal4} {
  set layer [$tech findLayer $layer]
  foreach box [list [list [$die xMin] [$die yMin] $x0 [$die yMax]] [list $x1 [$die yMin] [$die xMax] [$die yMax]] \
      [list $x0 [$die yMin] $x1 $y0] [list $x0 $y1 $x1 [$die yMax]]] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $bx0 && $by1 > $by0} {
      odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
    }
  }
}
puts [format "route: window %.1f %.1f %.1f %.1f um" {*}[lmap value $window { expr {double($value) / [$block getDefUnits]} }]]

proc in_window {x0 y0 x1 y1} {
  lassign $::window wx0 wy0 wx1 wy1
  return [expr {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1}]
}

# Hold one wire as the special wiring of its net inside the window: each segment on its layer and each via whole
odb::dbWirePathItr paths
odb::dbWirePath path
odb::dbWirePathShape path_shape
proc hold_wire {net wire} {
  set count 0
  set special [odb::dbSWire_create $net ROUTED]
  paths begin $wire
  while {[paths getNextPath path]} {
    while {[paths getNextShape path_shape]} {
      set shape [path_shape cget -shape]
      if {![in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      if {![$shape isVia]} {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr count
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set extent [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$extent xMin]}] [expr {[$shape yMin] - [$extent yMin]}] NONE
      incr count
    }
  }
  return $count
}

# The wire iterator leaves out the patches (RECT) that the router adds beside pins and vias, so they are read from
# the DEF, net by net
set patches [dict create]
set def [open $out/patched.def]
set net_name ""
set inside 0
while {[gets $def line] >= 0} {
  if {!$inside} {
    set inside [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} break
  regexp {^\s*- (\S+)} $line -> net_name
  set point {(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+) \)}
  if {[regexp "$point RECT \\( (-?\\d+) (-?\\d+) (-?\\d+) (-?\\d+) \\)" $line -> layer x y dx0 dy0 dx1 dy1]} {
    dict lappend patches $net_name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
  }
}
close $def

set held 0
set held_nets {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr shapes [hold_wire $net $wire]
    odb::dbWire_destroy $wire
  }
  if {[dict exists $patches [$net getName]]} {
    set special [lindex [$net getSWires] 0]
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x0 y0 x1 y1
      if {![in_window $x0 $y0 $x1 $y1]} continue
      odb::dbSBox_create $special [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      incr shapes
    }
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "route: $held nets held, $shapes of their shapes as special wiring, [llength $changed] nets to route"

# Route below Metal5, so that Via4 and the layers above keep every shape
set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 -output_drc $out/route_drc.rpt -verbose 1
set markers [mend_routes]
puts "route: $markers router violations left"
# Drop the held wiring, which DEF cannot always write as special wires, and keep the new routes alone
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $out/routed_changes.def
puts "route: done"
