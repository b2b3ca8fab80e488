# ctp_top veto ECO picture: the nets that the change routed, over the cells of release 2.0's top

source $::env(ROOT)/flow/common/kit.tcl
read_kit_lefs
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Drop every other wire and the grid from this session, so that only the changed nets show on the cells
set list [open $::env(PICTURE_NETS)]
set names [split [string trim [read $list]] \n]
close $list
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  if {[lsearch -exact $names [$net getName]] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Frame the region of the change
set area [lmap value [split $::env(PICTURE_AREA) ,] { string trim $value }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "picture: $::env(PICTURE), [file size $::env(PICTURE)] bytes"
