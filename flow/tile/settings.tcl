# Tile settings

# Floorplan
# The outline is sized from release 5.0's netlist with the memory BIST at the starting utilization (an empty
# tile_width does that) and frozen with it. At 270 rows it came out 1084.80 um wide, which leaves no place for the
# top's SRAM stack on the router's gcells with both corridors at 145 um, so the tile takes two more rows.
set tile_height 1035.72
set tile_width 1077.12
set logic_utilization 0.68
set core_margin {4.8 3.78}
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_count 4
set sram_halo {10.0 10.0}
set sram_back_gap 20.0

# Pins
set pin_layer Metal3
set pin_pitch 2.52
set pin_group_gap 12.6

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 100.0
set sram_strap_width 2.0
set sram_strap_pitch 10.0
# The straps within this distance of an SRAM's pin-side corner carry no rail vias
set sram_corner_clear 50.0

# Scan
set scan_chains 4
set scan_band 15.12

# Placement
set place_density 0.72
set routing_layers Metal2-Metal5
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster may be larger.
set cts_cluster_size 8
# At 200 um between buffers the tree had 14 levels and 2.0 ns of latency at the slow corner, against 1.4 ns here.
set cts_buffer_distance 400.0
set cts_max_skew 0.10
# A slew aim of 0.15 ns at slow, against the kit's 0.084 ns, took release 1.1's tree from 956 to 798 cells and from 5.3 to
# 4.3 mW on the workload for 0.09 ns more latency. An aim of 0.20 ns saved 0.2 mW more but added 0.43 ns of latency,
# which the top's tree would have to match with delay of its own.
set cts_max_slew 0.15
# The SRAM read takes 5.64 ns of the 6.0 ns period at slow with the late derate, and its capture flop's setup 0.34 ns,
# so each SRAM is clocked ahead of its read flops, by the tap nearest the target that gives at least the minimum.
# Its address, data and control had over 3 ns of setup slack.
set sram_clock_target 0.7
set sram_clock_minimum 0.6
# On release 3.0's sign-off the read slack was the lead less 0.18 to 0.23 ns and the inputs' setup 3.5 ns or more
# less the lead. The routed lead is held to 0.6 to 0.8 ns, which keeps at least 0.37 ns on the read. Setup sets no
# upper bound here, so the window ends 0.1 ns above the target.
set sram_lead_window {0.6 0.8}
set sram_clock_buffer sg13g2_buf_8

# Timing repair
set setup_margin 0.0
set hold_margin 0.05
# Hold into the SRAMs is repaired to 0.1 ns of slack, not 0.05, because this kit's SRAMs have needed that at sign-off.
# Their clock pins carry 0.10 ns of hold uncertainty in the flow, in place of the SDC's 0.05.
set sram_hold_uncertainty 0.10
set rebuffer_chain_length 4

# Global route
# Metal2 at 0.65 left 36 edges over the adjusted capacity in the upper engine valley (near x 430, y 750).
set route_adjustments {Metal2 0.60 Metal3 0.50 Metal4-Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Detailed route and fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Two-engine derivative
# Its height sets the top near 1.6:1 around a spine sized for the top's cells (specification, Two-engine derivative).
# Its first netlist at the starting utilization gave 668.16 um of width, which left the rows east of each SRAM
# with a VDD strap alone, so the grid generator added a VSS strap there and the pins lost their symmetry. The width
# is the least on the core's grid above it that puts a strap of each supply in those rows. Both are fixed.
if {$tile_name eq "ctp_e2_tile"} {
    set tile_height 839.16
    set tile_width 716.16
    set sram_count 2
    # The logic that fills 68% of the rows at 668.16 um fills 61.6% of them at this width
    set least_utilization 0.611
}
