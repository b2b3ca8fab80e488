# ctp_top session: kit, SRAM and tile views

source $::env(ROOT)/flow/common/kit.tcl
set_thread_count $::env(THREADS)
set sram [lindex $macros 0]

# Read the abstracts, the tile's last
read_kit_lefs
read_lef $::env(TILE_LEF)

# Read the slow corner, or each corner that the stage names in top_corners, with the tile's view of it
if {![info exists top_corners]} {
  read_kit_libs slow
  read_liberty $::env(TILE_LIB)
} else {
  define_corners {*}$top_corners
  foreach corner $top_corners {
    lassign [dict get $corner_names $corner] cells memories
    read_liberty -corner $corner $kit_dir/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros {
      read_liberty -corner $corner $sram_dir/lib/${macro}_$memories.lib
    }
    read_liberty -corner $corner [file dirname $::env(TILE_LIB)]/${tile_name}_$corner.lib
  }
}
