# Tile settings

# Floorplan
# Leave tile_width empty to size the tile from the netlist at the starting utilization.
set tile_height 990.36
set tile_width ""
set logic_utilization 0.68
set core_margin {4.8 3.78}
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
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

# Scan
set scan_chains 4
set scan_band 15.12

# Placement
set place_density 0.72
set routing_layers Metal2-Metal5
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
