# Tile scan flops

source $::env(ROOT)/flow/common/kit.tcl
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

read_db $build/floorplan.odb
read_kit_libs slow
read_sdc $::env(TILE_SDC)

# Swap the flops before the grid, where the swap is safe on this kit
source $::env(ROOT)/flow/common/scan_swap.tcl

write_db $build/scan.odb
puts "scan: done"
