# Tile ECO on the routed layout
#   ECO_STEP   report: time one mode (ECO_SDC) of ECO_DB on the SPEFs ECO_SPEF_*, into ECO_FIGURES
#              repair: repair routed.odb on its SPEFs and write final.odb, final.def and final.v

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/tile/settings.tcl
source $::env(ROOT)/flow/tile/timing.tcl
source $::env(ROOT)/flow/common/eco.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

if {$::env(ECO_STEP) eq "report"} {
    read_db $::env(ECO_DB)
    read_kit_corners $eco_corners
    eco_report
    exit
}

read_db $build/routed.odb
read_kit_corners $eco_corners
eco_read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
read_tile_sdc
add_sram_hold_margin
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layers
dict for {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

lassign [split $routing_layers -] bottom_layer top_layer
set changes [eco_repair $setup_margin $hold_margin $fill_cells $bottom_layer $top_layer $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
dict set changes antennas $antennas
eco_write_changes $reports/eco_changes.txt $changes
puts "eco: $changes"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "eco: done"
