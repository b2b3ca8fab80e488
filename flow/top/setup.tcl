# ctp_top views

source $::env(ROOT)/flow/common/kit.tcl
set_thread_count $::env(THREADS)
set sram [lindex $macros 0]

# Read the abstracts, the tile's last
read_kit_lefs
read_lef $::env(TILE_LEF)

# Read the slow corner
read_kit_libs slow
read_liberty $::env(TILE_LIB)
