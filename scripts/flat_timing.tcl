# Flat timing of the top with its tiles

set root $::env(ROOT)
set top_name [expr {[info exists ::env(TOP_NAME)] ? $::env(TOP_NAME) : "ctp_top"}]
set corner $::env(FLAT_CORNER)
set top_run $::env(FLAT_TOP_RUN)
set tile_run $::env(FLAT_TILE_RUN)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

# Corner names of the cells, the SRAMs and the extracted parasitics
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corners $corner] cells memories parasitics

# Check that every input is there, since a missing one must fail the run
set top_netlist $top_run/layout/final.v
set tile_netlist $tile_run/layout/final.v
set top_spef $top_run/parasitics/$parasitics.spef
set tile_spef $tile_run/parasitics/$parasitics.spef
set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend libraries $::env(SRAM_DIR)/lib/${sram}_$memories.lib
}
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef {*}$libraries] {
  if {![file readable $file]} {
    puts "flat: missing $file"
    exit 1
  }
}

# Link the top with the tiles as their netlists
foreach library $libraries { read_liberty $library }
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $top_name
puts "flat: $corner corner, [llength [get_cells -hierarchical *]] instances linked"

# Read each level's parasitics, each tile's under its instance
read_spef $top_spef
foreach tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3} {
  read_spef -path $tile $tile_spef
}
puts "flat: parasitics of the top and of four tiles read"

# Find the worst slack of the paths that the options select, such as those that cross a tile's edge
set boundary [get_pins -of_objects [get_cells {u_tile_0 u_tile_1 u_tile_2 u_tile_3}]]
proc worst_path_slack {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay]
  if {![llength $paths]} { return "none" }
  format %.3f [get_property [lindex $paths 0] slack]
}

# Time both modes, setup and hold, and fail on negative slack
set failed 0
foreach mode {func shift} {
  set ::clock_tree_built 1
  read_sdc $root/constraints/${top_name}_$mode.sdc
  set_propagated_clock [all_clocks]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "flat: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $corner \
    $setup [total_negative_slack -max] $hold]
  puts "flat: $mode $corner across the tiles' edges setup [worst_path_slack max -through $boundary] ns, hold [worst_path_slack min -through $boundary] ns"
  report_checks -path_delay max -group_path_count 10 -format full -fields {fanout capacitance} -digits 3 \
    > $report_dir/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full -digits 3 > $report_dir/${mode}_${corner}_hold.rpt
  if {$setup < 0 || $hold < 0} { incr failed }
}

# Time scan_en itself in shift mode, which both modes hold constant and the flow's setup repair leaves out.
# A tester changes it at the shift rate, so its paths to every scan mux must meet the shift period.
read_sdc $root/constraints/${top_name}_shift.sdc
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  puts "flat: extra constraints $::env(FLAT_EXTRA_SDC)"
  read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set scan_enable_setup [worst_path_slack max -from [get_ports scan_en]]
set scan_enable_hold [worst_path_slack min -from [get_ports scan_en]]
set endpoints [llength [get_pins -hierarchical -filter "direction == input && name == SCE"]]
puts "flat: shift $corner from scan_en to the scan mux selects ($endpoints SCE pins) setup $scan_enable_setup ns, hold $scan_enable_hold ns"
report_checks -from [get_ports scan_en] -path_delay max -format full -digits 3 > $report_dir/scan_en_${corner}_setup.rpt
if {$scan_enable_setup eq "none" || $scan_enable_hold eq "none" || $scan_enable_setup < 0 || $scan_enable_hold < 0} {
  puts "flat: scan_en does not meet the shift period"
  incr failed
}

if {$failed} {
  puts "flat: FAIL, negative slack in $failed checks at the $corner corner"
  exit 1
}
puts "flat: PASS at the $corner corner"
