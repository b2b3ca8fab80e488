# Register clock power on the workload
#   POWER_RUN (sign-off run folder), POWER_CORNER, POWER_LIBERTY (list), POWER_WORK (registers.txt in, tables out)

set run $::env(POWER_RUN)
set work $::env(POWER_WORK)

# Read the final layout with its parasitics and port loads
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$::env(POWER_CORNER).spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
puts "power_breakdown: timer read the layout, parasitics and port loads"

# Annotate the workload
# The activity file fills the array ::so::activity, keyed by instance.pin, and applies it.
namespace eval ::so {}
source $run/activity/activity.tcl

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

# Refuse any pin that the workload left to the timer's defaults
set missing 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      if {$missing < 10} {
        puts "power_breakdown: no workload activity on [plain_name $pin]"
      }
      incr missing
    }
  }
}
if {$missing > 0} {
  puts "power_breakdown: FAIL, $missing pins have no workload activity"
  exit 1
}
puts "power_breakdown: timer annotated every pin"

proc write_power {path instances} {
  set table [open $path w]
  foreach inst $instances {
    puts $table [join [list [plain_name $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}

# Write every instance's power as the sign-off run has it
write_power $work/timer_all.tsv [sta::network_leaf_instances]
puts "power_breakdown: timer wrote the power of every instance"

# Read the registers and their clock pins
set clock_pins [dict create]
set list [open $work/registers.txt]
while {[gets $list line] >= 0} {
  lassign [split $line \t] name clock
  dict set clock_pins $name $clock
}
close $list

# Hold every register pin but the clock still, each at its workload duty
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [plain_name $inst]
  if {![dict exists $clock_pins $name]} continue
  lappend registers $inst
  set clock [dict get $clock_pins $name]
  foreach pin [get_pins -of_objects $inst] {
    set port [$pin port_name]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || $port eq $clock} continue
    if {![info exists ::so::activity($name.$port)]} {
      puts "power_breakdown: FAIL, no workload activity for $name.$port"
      exit 1
    }
    set duty [lindex $::so::activity($name.$port) 1]
    sta::set_power_pin_activity $pin 0 $duty
  }
}
if {[llength $registers] != [dict size $clock_pins]} {
  puts "power_breakdown: FAIL, [llength $registers] of [dict size $clock_pins] registers found in the layout"
  exit 1
}

# Write the registers' power with only their clock pin active
write_power $work/timer_clock.tsv $registers
puts "power_breakdown: timer wrote the clock power of [llength $registers] registers"
