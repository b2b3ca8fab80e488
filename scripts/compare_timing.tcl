# Time one corner of a routed level on given parasitics and write its worst setup and hold paths (CMP_COUNT, 20)
#   CMP_DB          layout (.odb of the flow)
#   CMP_CORNER      slow, typ or fast
#   CMP_SDC         constraints, read as the sign-off reads them
#   CMP_PARASITICS  a SPEF, or "router" for the place-and-route tool's own extraction as the flow used it before
#   CMP_TILE_LIB    the tile's timing view of this corner, at the top only
#   CMP_OUT         prefix of PREFIX_setup.rpt and PREFIX_hold.rpt

source $::env(ROOT)/flow/common/kit.tcl
set_thread_count $::env(THREADS)
read_db $::env(CMP_DB)
read_kit_libs $::env(CMP_CORNER)
if {[info exists ::env(CMP_TILE_LIB)]} {
  read_liberty $::env(CMP_TILE_LIB)
}
if {$::env(CMP_PARASITICS) eq "router"} {
  source $rc_script
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(CMP_OUT)_router.spef
  read_spef $::env(CMP_OUT)_router.spef
} else {
  read_spef $::env(CMP_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(CMP_SDC)
foreach {side file} {max setup min hold} {
  report_checks -path_delay $side -group_path_count [expr {[info exists ::env(CMP_COUNT)] ? $::env(CMP_COUNT) : 20}] -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 4 > $::env(CMP_OUT)_$file.rpt
}
puts [format "compare: %s setup %.4f hold %.4f" $::env(CMP_CORNER) [worst_slack -max] [worst_slack -min]]
