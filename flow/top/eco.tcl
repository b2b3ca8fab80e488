# ctp_top ECO on the routed layout
#   ECO_STEP   report: time one mode (ECO_SDC) of ECO_DB on the SPEFs ECO_SPEF_*, into ECO_FIGURES
#              leads: time the SRAM clock leads of ECO_DB on the SPEFs ECO_SPEF_* into ECO_LEADS, and fail outside
#                     the window (SRAM_LEAD_WINDOW, where given, in place of the settings')
#              repair: hold the leads to their window, repair routed.odb on its SPEFs and write eco.odb and eco.def,
#                      which fill reads

source $::env(ROOT)/flow/common/sram_clock.tcl
source $::env(ROOT)/flow/common/eco.tcl
set top_corners $eco_corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/settings.tcl
set out $::env(TOP_BUILD)

if {$::env(ECO_STEP) eq "report"} {
  read_db $::env(ECO_DB)
  eco_report
  exit
}

if {$::env(ECO_STEP) eq "leads"} {
  read_db $::env(ECO_DB)
  eco_read_parasitics $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set window [eco_lead_window $sram_lead_window]
  if {[eco_check_leads [eco_sram_leads $sram] $window $::env(ECO_LEADS)]} {
    puts "sram lead: FAIL, leads outside [join $window { to }] ns"
    exit 1
  }
  exit
}

read_db $out/routed.odb
eco_read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $rc_script
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Hold the SRAM clock leads to their window on the routed tree, and stop if one stays outside
file mkdir $out/reports
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
lassign [eco_hold_sram_leads $sram $sram_lead_window $sram_clock_max_slew $sizes 3 $out/parasitics/leads {} Metal2 Metal5 \
  $out/eco_leads_drc.rpt] routed_leads leads
if {[eco_check_leads $leads $sram_lead_window $out/reports/sram_leads.txt $routed_leads]} {
  puts "eco: FAIL, SRAM clock leads outside [join $sram_lead_window { to }] ns after the step"
  exit 1
}

# Repair with scan_en free, so that the shift paths keep their hold repair, as in the earlier stages. Cells left
# without loads are taken out.
unset_case_analysis [get_ports scan_en]
set changes [eco_repair 0.05 0.05 {} Metal2 Metal5 $out/eco_drc.rpt]
set_case_analysis 0 [get_ports scan_en]
set antennas [check_antennas -report_file $out/eco_antenna.rpt]
dict set changes antennas $antennas
eco_write_changes $out/reports/eco_changes.txt $changes
puts "eco: $changes"

write_db $out/eco.odb
write_def $out/eco.def
puts "eco: done"
