# ctp_top floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/settings.tcl
set out $::env(TOP_BUILD)

read_verilog $::env(TOP_NETLIST)
link_design $top_name
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Partition and macro sizes
set tile_master [$db findMaster $tile_name]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [$db findMaster $sram]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set site [[$db findMaster sg13g2_inv_1] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
puts "floorplan: $tile_name $tile_width x $tile_height um, $sram $sram_width x $sram_height um"

# Find the centres of a net's TopMetal1 pin shapes on a master
proc strap_centres {master net} {
  set centres {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        set ::strap_width [um [expr {[$box xMax] - [$box xMin]}]]
      }
    }
  }
  lsort -integer -unique $centres
}

# Tile strap pitch, which the die must keep
set vdd_straps [strap_centres $tile_master VDD]
set vss_straps [strap_centres $tile_master VSS]
set pitch [um [expr {[lindex $vdd_straps 1] - [lindex $vdd_straps 0]}]]
set tile_dbu [$tile_master getWidth]
foreach net {VDD VSS} centres [list $vdd_straps $vss_straps] {
  set mirrored [lsort -integer [lmap x $centres { expr {$tile_dbu - $x} }]]
  if {$mirrored ne $centres} {
    error "floorplan: $net straps of $tile_name are not symmetric about its centre line"
  }
}
puts "floorplan: tile straps $::strap_width um wide at a pitch of $pitch um"

# Die from the tiles, the spine and the strap pitch
set channel [expr {5 * $row_height}]

# The corridors come out wider than planned once the east tiles are set on the strap pitch
set spine_least [expr {$sram_width + 2 * $sram_corridor}]

# Widen the spine where the netlist's logic would take more than 37% of it. The full block's spine holds its
# netlist's logic at 35% of its area, and its cells after placement and repair at 49%.
set logic_share 0.37
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in [list $sram $tile_name]} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set die_height [expr {2 * $tile_height + $channel}]
set spine_least [expr {max($spine_least, $logic_area / $logic_share / $die_height)}]
puts [format "floorplan: logic %.0f um2, spine at least %.2f um wide" $logic_area $spine_least]
set east_column [expr {ceil(($tile_width + 2 * $channel + $spine_least) / $pitch) * $pitch}]
set die_width [expr {ceil(($east_column + $tile_width) / $site_width) * $site_width}]
set spine_left [expr {ceil(($tile_width + $channel) / $site_width) * $site_width}]
set spine_right [expr {floor(($east_column - $channel) / $site_width) * $site_width}]
set spine_width [expr {$spine_right - $spine_left}]
puts [format "floorplan: die %.2f x %.2f um, spine %.2f to %.2f um (%.2f wide), channels %.2f um" \
  $die_width $die_height $spine_left $spine_right $spine_width $channel]

# Die, with rows in the spine only
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Keep the outer rows free so that no rail reaches past the die edge
set spine_sites [expr {round($spine_width / $site_width)}]
set rows [$block getRows]
foreach row $rows {
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$row eq [lindex $rows 0] || $row eq [lindex $rows end]} continue
  odb::dbRow_create $block $name $site [ord::microns_to_dbu $spine_left] $y $orient HORIZONTAL \
    $spine_sites [$site getWidth]
}

# Tracks on the cells' grid
make_kit_tracks
set_routing_layers -signal Metal2-Metal5

# Place tiles with their pin edge towards the spine
set tile_places {
  0 {west north R0}
  1 {east north MY}
  2 {west south R0}
  3 {east south MY}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_name} continue
  regexp {(\d+)$} [$inst getName] -> index
  lassign [dict get $tile_places $index] side row orient
  set x [expr {$side eq "west" ? 0.0 : $east_column}]
  set y [expr {$row eq "south" ? 0.0 : $tile_height + $channel}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Stack the sample SRAMs at the north end of the spine with every pin edge on an edge of the global router's gcells,
# so that the gcell row along it is whole. The backs of the middle pair then lie one gcell and 0.04 um apart.
lassign [lmap count $sram_valley_gcells { expr {$count * $gcell} }] upper_valley lower_valley
set edge0 [expr {floor(($die_height - $sram_height) / $gcell) * $gcell}]
set edge1 [expr {$edge0 - $upper_valley}]
set edge2 [expr {floor(($edge1 - 2 * $sram_height - $gcell) / $gcell) * $gcell}]
set edge3 [expr {$edge2 - $lower_valley}]
set sram_rows [list $edge0 R0 [expr {$edge1 - $sram_height}] MX $edge2 R0 [expr {$edge3 - $sram_height}] MX]

# Find how far a point lies from the nearest TopMetal1 strap of the die
set strap_centres [lmap x [concat $vdd_straps $vss_straps] { um $x }]
proc strap_distance {x} {
  set least $::pitch
  foreach centre $::strap_centres {
    set offset [expr {fmod(abs($x - $centre), $::pitch)}]
    set least [expr {min($least, $offset, $::pitch - $offset)}]
  }
  return $least
}

# Start the stack on a gcell edge as near the spine's centre as keeps both corridors at their planned width and both
# stack edges the strap clearance from every strap. Where no place does both (the full block), the stack is centred.
set centred [expr {round(($spine_left + ($spine_width - $sram_width) / 2) / $gcell) * $gcell}]
set sram_x $centred
set best ""
for {set step -40} {$step <= 40} {incr step} {
  set x [expr {$centred + $step * $gcell}]
  if {$x - $spine_left < $sram_corridor || $spine_right - $x - $sram_width < $sram_corridor} continue
  if {[strap_distance $x] < $strap_clearance || [strap_distance [expr {$x + $sram_width}]] < $strap_clearance} continue
  if {$best eq "" || abs($step) < $best} {
    set best [expr {abs($step)}]
    set sram_x $x
  }
}
puts [format "floorplan: stack at x = %.2f um, its edges %.2f and %.2f um from the nearest straps" $sram_x \
  [strap_distance $sram_x] [strap_distance [expr {$sram_x + $sram_width}]]]

# Place the SRAMs, south edge first
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  $inst getName
}]]
foreach name $srams {y orient} $sram_rows {
  place_macro -macro_name $name -location [list $sram_x $y] -orientation $orient -exact
}
puts [format "floorplan: SRAM valleys %.2f and %.2f um, corridors %.2f and %.2f um" $upper_valley $lower_valley \
  [expr {$sram_x - $spine_left}] [expr {$spine_right - $sram_x - $sram_width}]]

# Report macro places
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Clear the rows around the SRAMs, 30 um at their ends, so that the routes that hug the stack have tracks free of pins
cut_rows -halo_width_x 30.0 -halo_width_y $row_height

# Clear two rows along each pin edge, as far as the rows at the ends, for the escapes from the SRAM pins. A pin edge
# on a row edge would otherwise keep one.
set band [ord::microns_to_dbu [expr {2 * $row_height}]]
set reach [ord::microns_to_dbu 30.0]
set site_dbu [$site getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set pin_y [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  set west_end [expr {[$box xMin] - $reach}]
  set east_end [expr {[$box xMax] + $reach}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $pin_y - $band || [$row_box yMin] >= $pin_y + $band} continue
    if {[$row_box xMax] <= $west_end || [$row_box xMin] >= $east_end} continue
    set name [$row getName]
    set row_y [lindex [$row getOrigin] 1]
    set row_orient [$row getOrient]
    set row_west [$row_box xMin]
    set row_east [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($west_end - $row_west) / $site_dbu}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_west $row_y $row_orient HORIZONTAL $west_sites $site_dbu
    }
    set east_start [expr {$row_west + (($east_end - $row_west + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set east_sites [expr {($row_east - $east_start) / $site_dbu}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $row_orient HORIZONTAL $east_sites $site_dbu
    }
  }
}

# Pins
source [file dirname [info script]]/pins.tcl

# Swap the flops for their scan twins before the grid is built
source $::env(ROOT)/flow/common/scan_swap.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "floorplan: done"
