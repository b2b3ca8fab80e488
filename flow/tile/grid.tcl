# Tile power grid

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/tile/settings.tcl
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

read_db $build/scan.odb
read_kit_libs slow

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set tile_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Join the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the straps on the tile's vertical axis, VDD on it and VSS half a pitch away
set axis [expr {$tile_width / 2}]
set half [expr {$strap_pitch / 2}]
set lowest [expr {$core_left + $strap_width / 2 + 1.0}]
set steps [expr {floor(($axis - $lowest) / $half)}]
set first [expr {$axis - $steps * $half}]
set starts_with [expr {int($steps) % 2 ? "GROUND" : "POWER"}]

# Give the offset to the first strap's centre, which is how the grid generator reads it
set offset [expr {$first - $core_left}]
puts [format "grid: %s straps %.1f um wide every %.1f um, VDD on x = %.2f, first strap (%s) at x = %.2f" \
    $strap_layer $strap_width $strap_pitch $axis $starts_with $first]

# Core grid: rails on Metal1, straps on TopMetal1 that are the tile's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer -starts_with $starts_with
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$half - $strap_width}] -offset $offset -starts_with $starts_with -extend_to_boundary
# One cut per rail and strap. Ten cuts across the strap's width gave each via stack Metal2 to Metal4 pads as wide as the
# strap, which closed eight vertical tracks of both layers at every rail.
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns 1

# SRAM grid: Metal5 straps across the SRAMs' Metal4 supply pins, up to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

# Take the rail vias off the straps near the pin-side corners of the SRAM column, where the routes from the SRAM pins
# and those along the column meet. The rails there keep their other straps.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set reach [expr {round($sram_corner_clear * $dbu)}]
set margin [expr {round(2.0 * $dbu)}]
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && ([$sbox getDX] > $dbu || [$sbox getDY] > $dbu)} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            set near 0
            foreach inst $srams {
                set box [$inst getBBox]
                if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
                        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                    set near 0
                    break
                }
                set pin_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
                if {abs($x - [$box xMax]) <= $reach && abs($y - $pin_y) <= $reach} { set near 1 }
            }
            if {!$near} continue
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "grid: $removed rail via shapes taken off the straps at the SRAM corners"

# Check each supply net of the grid alone
file mkdir $build/reports
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/grid_$net.rpt
    puts "grid: check_power_grid $net passed"
}

write_db $build/grid.odb
puts "grid: done"
