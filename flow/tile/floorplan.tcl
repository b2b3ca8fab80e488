# Tile floorplan

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/tile/settings.tcl
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

# Read the netlist
read_kit_lefs
read_kit_libs slow
read_verilog $::env(TILE_NETLIST)
link_design $tile_name
read_sdc $::env(TILE_SDC)
source $rc_script

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Measure the logic, with each flop at the area of its scan twin
source $::env(ROOT)/flow/common/scan_twins.tcl
proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set logic_area 0.0
set growth 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $sram_master} {
        lappend srams $inst
        continue
    }
    set logic_area [expr {$logic_area + [master_area $master]}]
    if {[dict exists $scan_twins $name]} {
        set twin [$db findMaster [dict get $scan_twins $name]]
        set growth [expr {$growth + [master_area $twin] - [master_area $master]}]
    }
}
set srams [lmap name [lsort -dictionary [lmap inst $srams {$inst getName}]] {$block findInst $name}]
if {[llength $srams] != $sram_count} {
    error "floorplan: expected $sram_count instances of $sram_master, found [llength $srams]"
}

# Stack the SRAM column on the west edge as facing pairs, one band of the core each, backs together between bands
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
lassign $sram_halo halo_x halo_y
lassign $core_margin margin_x margin_y
set row_height 3.78
set rows [expr {int(floor(($tile_height - 2 * $margin_y) / $row_height))}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $rows * $row_height}]
set core_height [expr {$core_top - $core_bottom}]
set pairs [expr {$sram_count / 2}]
set band [expr {($core_height - ($pairs - 1) * $sram_back_gap) / $pairs}]
set column {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    set bottom [expr {$core_bottom + $pair * ($band + $sram_back_gap)}]
    foreach {y orientation} [list $bottom MX [expr {$bottom + $band - $sram_height}] R0] {
        lappend column [list [expr {$core_bottom + round(($y - $core_bottom) / 0.42) * 0.42}] $orientation]
    }
}

# Count the rows left in the engine valleys beside the halos
set valley_rows 0
for {set low 0} {$low < $sram_count} {incr low 2} {
    set high [expr {$low + 1}]
    set floor [expr {[lindex $column $low 0] + $sram_height + $halo_y - $core_bottom}]
    set ceiling [expr {[lindex $column $high 0] - $halo_y - $core_bottom}]
    incr valley_rows [expr {int(floor($ceiling / $row_height)) - int(ceil($floor / $row_height))}]
}
set column_area [expr {($sram_width + $halo_x) * ($core_height - $valley_rows * $row_height)}]

# Size the outline so that the logic fills the rows at the starting utilization
set logic_region [expr {($logic_area + $growth) / $logic_utilization}]
if {$tile_width eq ""} {
    set core_width [expr {ceil(($logic_region + $column_area) / $core_height / 0.96) * 0.96}]
    set tile_width [expr {$core_width + 2 * $margin_x}]
}
set core_width [expr {$tile_width - 2 * $margin_x}]
puts [format "floorplan: logic %.0f um2 (+%.0f for scan flops), logic region %.0f um2 at %.0f%%" \
    $logic_area $growth $logic_region [expr {100 * $logic_utilization}]]
puts [format "floorplan: SRAM column %.0f um2 with %d valley rows" $column_area $valley_rows]
puts [format "floorplan: tile %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
    $tile_width $tile_height $core_width $core_height $rows]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $tile_width $tile_height] \
    -core_area [list $margin_x $core_bottom [expr {$tile_width - $margin_x}] $core_top]
make_kit_tracks

# Place the coefficient SRAMs, pins toward the valleys
foreach inst $srams place $column {
    lassign $place y orientation
    place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] $margin_x $y $orientation]
}

# Clear the rows under the SRAMs and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins on the east edge, north to south
source $::env(ROOT)/flow/tile/pins.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: done"
