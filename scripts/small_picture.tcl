# Small layout picture for the records

source $::env(ROOT)/flow/common/kit.tcl

# Read the layout with the macro views it names
read_kit_lefs
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Save the whole die
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "picture: $::env(PICTURE)"
