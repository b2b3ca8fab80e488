# ctp_top layout picture

source $::env(ROOT)/flow/common/kit.tcl
read_kit_lefs
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "picture: $::env(PICTURE), [file size $::env(PICTURE)] bytes"
