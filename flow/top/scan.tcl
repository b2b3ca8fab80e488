# ctp_top scan chains

source $::env(ROOT)/flow/common/scan_twins.tcl
source $::env(ROOT)/flow/common/scan_port.tcl
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set tile_chains 4
set chains 16

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Read the tile's chain lengths
set tile_lengths [dict create]
set file [open $::env(TILE_CHAINS)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line chain count
  dict set tile_lengths $chain $count
}
close $file
if {[dict size $tile_lengths] != $tile_chains} {
  error "scan: $::env(TILE_CHAINS) lists [dict size $tile_lengths] tile chains, not $tile_chains"
}

# Give each flop in turn to the chain that is shortest with its tile part, so that the whole chains differ by one
# flop at most
set totals {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend totals [dict get $tile_lengths [expr {$chain % $tile_chains}]]
  lappend lengths 0
}
foreach flop $flops {
  set shortest 0
  for {set chain 1} {$chain < $chains} {incr chain} {
    if {[lindex $totals $chain] < [lindex $totals $shortest]} { set shortest $chain }
  }
  lset totals $shortest [expr {[lindex $totals $shortest] + 1}]
  lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
}
proc chain_sum {lengths first last} { tcl::mathop::+ {*}[lrange $lengths $first $last] }

# Split the flops into a quarter for each tile, north from south and then west from east
set north_count [chain_sum $lengths 0 [expr {2 * $tile_chains - 1}]]
set by_y [lsort -integer -decreasing -index 1 $flops]
set halves [list [lrange $by_y 0 [expr {$north_count - 1}]] [lrange $by_y $north_count end]]
set quarters {}
foreach half $halves first_tile {0 2} {
  set west_count [chain_sum $lengths [expr {$first_tile * $tile_chains}] [expr {($first_tile + 1) * $tile_chains - 1}]]
  set by_x [lsort -integer -index 0 $half]
  lappend quarters [lrange $by_x 0 [expr {$west_count - 1}]] [lrange $by_x $west_count end]
}

# Find the net of a pin, making one where the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch chain 4t+j through chain j of tile t and then a serpentine over bands of rows of tile t's quarter
set band [ord::microns_to_dbu 15.12]
for {set tile 0} {$tile < 4} {incr tile} {
  set tile_inst [$block findInst u_tile_$tile]
  set ordered {}
  foreach flop [lindex $quarters $tile] {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set start 0
  for {set j 0} {$j < $tile_chains} {incr j} {
    set chain [expr {$tile * $tile_chains + $j}]
    set length [lindex $lengths $chain]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set previous [pin_net [$tile_inst findITerm "scan_out\[$j\]"] "u_tile_${tile}_scan_out_$j"]
    foreach member $members {
      set inst [lindex $member 2]
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    drive_scan_out "scan_out\[$chain\]" $previous 1
    puts "scan: chain $chain scan_in\[$chain\] -> u_tile_$tile scan_in\[$j\] -> [llength $members] flops -> scan_out\[$chain\]"
  }
}
