# ctp_top power grid

source [file dirname [info script]]/setup.tcl
set out $::env(TOP_BUILD)

read_db $out/floorplan.odb
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Supply nets of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the die positions of the tiles' TopMetal1 pin shapes
proc tile_straps {block net} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tile_name} continue
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        set rect [$box getBox]
        $transform apply $rect
        lappend found [list [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $found
}

# Strap pitch and phase from the tiles' pins
set vdd_tile [tile_straps $block VDD]
set vss_tile [tile_straps $block VSS]
set vdd_x [lsort -integer -unique [lmap s $vdd_tile { expr {([lindex $s 1] + [lindex $s 3]) / 2} }]]
set vss_x [lsort -integer -unique [lmap s $vss_tile { expr {([lindex $s 1] + [lindex $s 3]) / 2} }]]
set strap_width [um [expr {[lindex $vdd_tile 0 3] - [lindex $vdd_tile 0 1]}]]
set pitch [um [expr {[lindex $vdd_x 1] - [lindex $vdd_x 0]}]]
set vdd_phase [expr {fmod([um [lindex $vdd_x 0]], $pitch)}]
set vss_phase [expr {fmod([um [lindex $vss_x 0]], $pitch)}]

# Keep the first strap of each net inside the die
if {$vdd_phase < $strap_width} { set vdd_phase [expr {$vdd_phase + $pitch}] }
if {$vss_phase < $strap_width} { set vss_phase [expr {$vss_phase + $pitch}] }
if {$vdd_phase < $vss_phase} {
  set first POWER
  set offset $vdd_phase
  set spacing [expr {$vss_phase - $vdd_phase - $strap_width}]
} else {
  set first GROUND
  set offset $vss_phase
  set spacing [expr {$vdd_phase - $vss_phase - $strap_width}]
}
puts [format "pdn: TopMetal1 %.2f um straps at %.2f um pitch, VDD at %.2f and VSS at %.2f modulo the pitch" \
  $strap_width $pitch $vdd_phase $vss_phase]

# Metal5 pairs on row centres, one pair in the channel between the tile rows to join the tile columns
# Straps on a rail would need Metal1 to Metal5 vias all along it, closing Metal2 to Metal4 across the spine.
set row_height [um [[[$db findMaster sg13g2_inv_1] getSite] getHeight]]
set metal5_pitch [expr {14 * $row_height}]
set lowest_sram [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  um [[$inst getBBox] yMin]
}]]
set channel_bottom [um [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::tile_name || [[$inst getBBox] yMin] > 0} continue
  [$inst getBBox] yMax
}]]]
set channel_vdd [expr {(ceil($channel_bottom / $row_height) + 1.5) * $row_height}]
set metal5_offset [expr {fmod($channel_vdd, $metal5_pitch)}]
set metal5_count [expr {int(floor(($lowest_sram - 20.0 - $metal5_offset) / $metal5_pitch)) + 1}]
puts [format "pdn: %d Metal5 pairs from y = %.2f um at %.2f um pitch" $metal5_count $metal5_offset $metal5_pitch]

# Core grid: rails, spine straps and die-wide TopMetal1
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal5 -width 2.0 -pitch $metal5_pitch -offset $metal5_offset \
  -spacing [expr {$row_height - 2.0}] -number_of_straps $metal5_count -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $pitch -offset $offset \
  -spacing $spacing -starts_with $first -extend_to_boundary
# Keep each rail's via stack one cut wide, so that it blocks few Metal2 and Metal4 tracks of the routes across it
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 1
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# SRAM grids: Metal5 across the Metal4 supply pins, so that VDD! and VDDARRAY! each get a VDD strap in either orientation
define_pdn_grid -name sram -macro -cells $sram -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 40.0 -offset 10.0 -spacing 17.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Join the rails beside the SRAM stack, and up to 50 um below it, to TopMetal1 only at straps more than 20 um from the
# stack's west and east edges. Each rail via stack closes a track of every routing layer, and the routes out of the
# valleys and down the corridors need all of them at the stack's edges. The rails in the valleys and under the stack
# keep their vias, and so do the straps farther out, since with the vias of every strap within 100 um of the stack
# removed the top's VSS dropped 5.6% in the west corridor and the valleys' rails 2.5%.
set stack [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $sram} continue; $inst getBBox }]
set stack_west [tcl::mathfunc::min {*}[lmap box $stack { $box xMin }]]
set stack_east [tcl::mathfunc::max {*}[lmap box $stack { $box xMax }]]
set stack_south [tcl::mathfunc::min {*}[lmap box $stack { $box yMin }]]
set zone_south [expr {$stack_south - [ord::microns_to_dbu 50.0]}]
set clearance [ord::microns_to_dbu 20.0]
set removed 0
foreach net {VDD VSS} {

  # Collect the rails and the via shapes in the zone
  set rails [dict create]
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal1" && [$sbox getDX] > [$sbox getDY]} {
        dict lappend rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [list [$sbox xMin] [$sbox xMax]]
        continue
      }
      if {![$sbox isVia] && ([$sbox getDX] > 1000 || [$sbox getDY] > 1000)} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$y < $zone_south || ($x >= $stack_west && $x <= $stack_east)} continue
      lappend shapes [list $x $y $sbox]
    }
  }

  # Group the shapes by the rail that they stand on
  set stacks [dict create]
  foreach shape $shapes {
    lassign $shape x y sbox
    set span {}
    if {[dict exists $rails $y]} {
      foreach piece [dict get $rails $y] {
        if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} { set span $piece }
      }
    }
    set distance [expr {$x < $stack_west ? $stack_west - $x : $x > $stack_east ? $x - $stack_east : 0}]
    dict lappend stacks [list $y $span] [list $distance $x $sbox]
  }

  # Remove those within the clearance
  dict for {rail vias} $stacks {
    set farthest [lindex [lsort -integer -index 0 $vias] end]
    set kept [expr {[lindex $farthest 0] > $clearance ? "" : [lindex $farthest 1]}]
    foreach via $vias {
      lassign $via distance x sbox
      if {$distance > $clearance || $x == $kept} continue
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "pdn: $removed rail via shapes taken off the straps beside the SRAM stack"

# Keep the supply pins on TopMetal1, where the chip feeds them, and drop those of the channel straps
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set kept [lmap box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    odb::dbBPin_destroy $bpin
    foreach box $kept {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal1 {*}$box
      $pin setPlacementStatus FIRM
    }
  }
}

# Continue TopMetal1 over the tiles on their own supply pins
set die [$block getDieArea]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set columns [lsort -unique [lmap s [tile_straps $block $net] { list [lindex $s 1] [lindex $s 3] }]]
  foreach column $columns {
    lassign $column x0 x1
    odb::dbSBox_create $swire $top_metal1 $x0 [$die yMin] $x1 [$die yMax] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal1 $x0 [$die yMin] $x1 [$die yMax]
    $bpin setPlacementStatus FIRM
  }
  puts "pdn: [llength $columns] $net straps laid over the tiles"
}

# Check the supply nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/pdn_$net.rpt
  puts "pdn: check_power_grid passed on $net"
}

write_db $out/pdn.odb
write_def $out/pdn.def
puts "pdn: done"
