# ctp_top layout picture

source $::env(ROOT)/flow/common/kit.tcl
read_kit_lefs
read_lef $::env(TILE_LEF)
read_def $::env(TOP_BUILD)/placed.def

save_image -width 1600 $::env(TOP_BUILD)/placed.png
puts "picture: $::env(TOP_BUILD)/placed.png"
