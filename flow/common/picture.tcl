# Layout picture

source $::env(ROOT)/flow/common/kit.tcl

read_kit_lefs
read_def $::env(PICTURE_DEF)

save_image -width 1600 $::env(PICTURE)
puts "picture: $::env(PICTURE)"
