# Tile clock tree

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/tile/settings.tcl
source $::env(ROOT)/flow/tile/timing.tcl
source $::env(ROOT)/flow/common/sram_clock.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/placed.odb
read_kit_corners {slow fast}
read_tile_sdc
source $rc_script
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layers

# Build the tree within the kit's fanout limit of 8, keeping every clock gate as it is. The SRAMs' BIST clock
# pins stay out of it and join their A_CLK.
set bist_clocks [detach_bist_clocks $sram_master]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    {*}[cts_bound_options $cts_max_skew 1] {*}[cts_slew_options $cts_max_slew]
attach_bist_clocks $bist_clocks
report_clock_skew -digits 3 > $reports/cts_skew.txt
puts "cts: [string trim [read_report $reports/cts_skew.txt]]"

# Clock the SRAMs early, since their read takes most of the period at slow
advance_sram_clocks $sram_master $sram_clock_target $sram_clock_minimum $sram_clock_buffer

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_tile_sdc

# Repair setup at slow and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
add_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report timing on the placed tree
estimate_parasitics -placement
report_tile_timing $reports cts

write_db $build/cts.odb
write_def $build/cts.def
puts "cts: done"
