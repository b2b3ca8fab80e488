# IHP SG13G2 views

# The place-and-route tool's commands beyond OpenROAD's
if {[info exists ::env(PNR_TCL)]} {
    source $::env(PNR_TCL)
}

set kit_dir $::env(PLATFORM_DIR)
set tech_lef $kit_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/lef/sg13g2_stdcell.lef
set rc_script $kit_dir/setRC.tcl
set sram_dir [expr {[info exists ::env(SRAM_DIR)] ? $::env(SRAM_DIR) : "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram"}]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]

# Level names, the full block's unless the make file names the two-engine derivative's
set tile_name [expr {[info exists ::env(TILE_NAME)] ? $::env(TILE_NAME) : "ctp_tile"}]
set top_name [expr {[info exists ::env(TOP_NAME)] ? $::env(TOP_NAME) : "ctp_top"}]

# Corner names of the cells and of the SRAMs, which are characterized at -55 C
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Read the technology, the cells and the macros
proc read_kit_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::macros {
        read_lef $::sram_dir/lef/$macro.lef
    }
}

# Read the Liberty files of one corner, the SRAMs' from the PDK, whose output load limits are in the right unit
proc read_kit_libs {corner} {
    lassign [dict get $::corner_names $corner] cells memories
    read_liberty $::kit_dir/lib/sg13g2_stdcell_$cells.lib
    foreach macro $::macros {
        read_liberty $::sram_dir/lib/${macro}_$memories.lib
    }
}

# Read several corners into one session, each with its cells and SRAMs
proc read_kit_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $::corner_names $corner] cells memories
        read_liberty -corner $corner $::kit_dir/lib/sg13g2_stdcell_$cells.lib
        foreach macro $::macros {
            read_liberty -corner $corner $::sram_dir/lib/${macro}_$memories.lib
        }
    }
}

# Set the tracks on the cells' pin grid
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
}
