# Tile ECO on the routed layout
#   ECO_STEP   report: time one mode (ECO_SDC) of ECO_DB on the SPEFs ECO_SPEF_*, into ECO_FIGURES
#              leads: time the SRAM clock leads of ECO_DB on the SPEFs ECO_SPEF_* into ECO_LEADS, and fail outside
#                     the window (SRAM_LEAD_WINDOW, where given, in place of the settings')
#              repair: hold the leads to their window, repair routed.odb on its SPEFs and write final.odb, final.def
#                      and final.v

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/tile/settings.tcl
source $::env(ROOT)/flow/tile/timing.tcl
source $::env(ROOT)/flow/common/sram_clock.tcl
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

if {$::env(ECO_STEP) eq "leads"} {
    read_db $::env(ECO_DB)
    read_kit_corners $eco_corners
    eco_read_parasitics $::env(ECO_SPEF)
    set ::clock_tree_built 1
    read_tile_sdc
    set window [eco_lead_window $sram_lead_window]
    if {[eco_check_leads [eco_sram_leads $sram_master] $window $::env(ECO_LEADS)]} {
        puts "sram lead: FAIL, leads outside [join $window { to }] ns"
        exit 1
    }
    exit
}

read_db $build/routed.odb
read_kit_corners $eco_corners
eco_read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
read_tile_sdc
source $rc_script
add_sram_hold_margin
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layers
dict for {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

lassign [split $routing_layers -] bottom_layer top_layer

# Hold the SRAM clock leads to their window on the routed tree, and stop if one stays outside
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
lassign [eco_hold_sram_leads $sram_master $sram_lead_window $cts_max_slew $sizes 3 $build/parasitics/leads \
    $fill_cells $bottom_layer $top_layer $reports/eco_leads_drc.rpt] routed_leads leads
if {[eco_check_leads $leads $sram_lead_window $reports/sram_leads.txt $routed_leads]} {
    puts "eco: FAIL, SRAM clock leads outside [join $sram_lead_window { to }] ns after the step"
    exit 1
}

# Repair timing and take out cells without loads
set changes [eco_repair $setup_margin $hold_margin $fill_cells $bottom_layer $top_layer $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
dict set changes antennas $antennas
eco_write_changes $reports/eco_changes.txt $changes
puts "eco: $changes"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "eco: done"
