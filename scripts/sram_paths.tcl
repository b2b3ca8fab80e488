# SRAM paths by pin class

set level $::env(SRAM_PATHS_LEVEL)
set out $::env(SRAM_PATHS_OUT)
set prefix $::env(SRAM_PATHS_SPEF)
source $::env(ROOT)/flow/common/kit.tcl
set_thread_count $::env(THREADS)
file delete -force $out

# Stop without a table
proc fail {message} {
  puts "sram_paths: FAIL $message"
  file delete -force $::out $::out.part
  exit 1
}

# Check the inputs of the level
set corners {slow fast}
if {$level ni {tile top}} { fail "level '$level' is neither tile nor top" }
if {[llength $macros] != 1} { fail "name the level's SRAM master alone in MACROS, not '$macros'" }
set inputs [list $::env(SRAM_PATHS_DB) $::env(SRAM_PATHS_SDC)]
foreach corner $corners {
  lappend inputs ${prefix}_$corner.spef
  if {$level eq "top"} { lappend inputs $::env(SRAM_PATHS_TILE_VIEWS)/${::tile_name}_$corner.lib }
}
foreach file $inputs {
  if {![file readable $file]} { fail "missing $file" }
}

# Read the layout, both corners and their parasitics
read_db $::env(SRAM_PATHS_DB)
read_kit_corners $corners
foreach corner $corners {
  if {$level eq "top"} { read_liberty -corner $corner $::env(SRAM_PATHS_TILE_VIEWS)/${::tile_name}_$corner.lib }
  read_spef -corner $corner ${prefix}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SRAM_PATHS_SDC)
set_propagated_clock [all_clocks]

set master [lindex $macros 0]
set srams [get_cells -hierarchical -quiet -filter "ref_name == $master"]
set design [[ord::get_db_block] getName]
if {![llength $srams]} { fail "no SRAM of $master in $design" }
puts "sram_paths: $design, [llength $srams] SRAMs of $master, period [format %.3f [get_property [lindex [all_clocks] 0] period]] ns"

# A timing figure that is there and not infinite
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Late clock arrival at a pin at slow, as the tree step times the SRAM taps. The pin's late arrival over both
# corners is the slow corner's.
proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![finite $time]} { fail "no clock arrival at [get_full_name $pin]" }
  return $time
}

source $::env(ROOT)/scripts/capture_pins.tcl

# Worst slack of the paths that the options select at a corner, with the pin of the SRAM on that path
proc worst {sram delay corner side args} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] 0]
  if {$path eq ""} { fail "no $delay path at $corner for $side of $sram" }
  set slack [get_property $path slack]
  if {![finite $slack]} { fail "no finite $delay slack at $corner for $side of $sram" }
  set pin [get_property $path [expr {$side eq "read" ? "startpoint" : "endpoint"}]]
  list [format %.3f $slack] [get_property $pin name]
}

# Input pins of an SRAM by class; pins tied to a constant stay in the class and give no path
proc class_pins {name pattern} {
  set pins {}
  foreach item $pattern { lappend pins {*}[get_pins -quiet $name/$item] }
  if {![llength $pins]} { fail "no $pattern pin on $name" }
  return $pins
}
set classes {
  address      {A_ADDR*}
  control      {A_MEN A_WEN A_REN A_BM*}
  data         {A_DIN*}
  bist_address {A_BIST_ADDR*}
  bist_control {A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_BM*}
  bist_data    {A_BIST_DIN*}
}

# Table header
set columns {sram a_clk read_flops lead_mean lead_least least_flop a_bist_clk bist_lead_mean read_setup read_pin}
foreach check {setup hold} {
  foreach class [dict keys $classes] { lappend columns ${class}_$check ${class}_${check}_pin }
}
lappend columns read_hold read_hold_pin
set rows [list [join $columns \t]]

# Time each SRAM
foreach cell [lsort -dictionary [lmap sram $srams { get_full_name $sram }]] {
  set outputs [get_pins $cell/A_DOUT*]

  # Lead of the SRAM clock over the clocks of its read flops
  set flops {}
  foreach pin $outputs { lappend flops {*}[capture_clock_pins $pin] }
  set flops [lsort -unique $flops]
  if {![llength $flops]} { fail "no flop captures the read data of $cell" }
  set clock [late_arrival [get_pins $cell/A_CLK]]
  set arrivals [lmap pin $flops { list [late_arrival $pin] [get_full_name $pin] }]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
  lassign [lindex [lsort -real -index 0 $arrivals] 0] earliest earliest_pin
  set row [list $cell [format %.3f $clock] [llength $flops] [format %.3f [expr {$mean - $clock}]] \
    [format %.3f [expr {$earliest - $clock}]] $earliest_pin]

  # The BIST clock pin, which must share the net of A_CLK and so its lead
  set nets [lmap pin {A_CLK A_BIST_CLK} {
    set net [get_nets -quiet -of_objects [get_pins $cell/$pin]]
    expr {[llength $net] ? [get_full_name $net] : ""}
  }]
  if {[lindex $nets 1] eq "" || [lindex $nets 0] ne [lindex $nets 1]} {
    fail "A_BIST_CLK of $cell is on net '[lindex $nets 1]', not on '[lindex $nets 0]' of its A_CLK"
  }
  set bist_clock [late_arrival [get_pins $cell/A_BIST_CLK]]
  lappend row [format %.3f $bist_clock] [format %.3f [expr {$mean - $bist_clock}]]

  # Read into the flops at slow
  lappend row {*}[worst $cell max slow read -from $outputs]

  # Setup at slow and hold at fast of each class of inputs
  foreach {delay corner} {max slow min fast} {
    dict for {class pattern} $classes {
      lappend row {*}[worst $cell $delay $corner $class -to [class_pins $cell $pattern]]
    }
  }

  # Read hold at fast, into the same flops
  lappend row {*}[worst $cell min fast read -from $outputs -to [get_cells -of_objects $flops]]
  lappend rows [join $row \t]
  puts "sram_paths: $cell lead [lindex $row 3] ns, BIST clock lead [lindex $row 7] ns, read [lindex $row 8] ns ([lindex $row 9])"
}

# Write the table once every figure is there
set file [open $out.part w]
puts $file [join $rows \n]
close $file
file rename -force $out.part $out
puts "sram_paths: [llength $srams] SRAMs of $design into $out"
