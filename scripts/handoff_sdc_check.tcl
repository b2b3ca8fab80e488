# Hand-off SDC in a fresh session
#   CHECK_LEVEL, CHECK_FOLDER (the level's hand-off folder), CHECK_MODE, CHECK_CORNER (slow, typ or fast),
#   CHECK_BLOCKS (NAME=DIR with NAME_CORNER.lib), CHECK_REPORT (the sign-off's report.json), CHECK_TOLERANCE (ns)

package require json
source $::env(ROOT)/flow/common/kit.tcl
set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_FOLDER)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set corner_name [lindex [dict get $corner_names $corner] 0]
set label "$level $mode $corner_name"

# Read the kit's views and the blocks' views from the hand-off
read_kit_libs $corner
foreach block $::env(CHECK_BLOCKS) {
  lassign [split $block =] name block_folder
  read_liberty $block_folder/${name}_$corner.lib
}

read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_$corner_name.spef

# Read the SDC with source refused, and note any procedure or namespace that it adds
set procs [lsort [info procs ::*]]
set spaces [lsort [namespace children ::]]
rename ::source ::source_outside_check
proc ::source {args} { error "sources [lindex $args end], which is not in the hand-off" }
sta::redirect_string_begin
set failed [catch {read_sdc $folder/${level}_$mode.sdc} message]
set warnings [sta::redirect_string_end]
rename ::source {}
rename ::source_outside_check ::source

set faults {}
if {$failed} {
  lappend faults "does not load: $message"
}
foreach line [split $warnings \n] {
  if {[regexp {^(Warning|Error)} $line]} { lappend faults $line }
}
foreach name [lsort [info procs ::*]] {
  if {$name ni $procs} { lappend faults "defines procedure $name" }
}
foreach name [lsort [namespace children ::]] {
  if {$name ni $spaces} { lappend faults "defines namespace $name" }
}
if {[llength $faults]} {
  foreach fault $faults { puts "handoff_sdc_check: $label: FAIL, ${level}_$mode.sdc $fault" }
  exit 1
}

# Compare the worst slacks with the sign-off's
set report_file [open $::env(CHECK_REPORT)]
set figures [dict get [json::json2dict [read $report_file]] figures]
close $report_file
set tolerance $::env(CHECK_TOLERANCE)
set status 0
foreach {side check} {max setup min hold} {
  set key ${check}_slack_${mode}_${corner_name}_ns
  if {![dict exists $figures $key]} {
    puts "handoff_sdc_check: $label: FAIL, $key is not in $::env(CHECK_REPORT)"
    set status 1
    continue
  }
  set signoff [dict get $figures $key]
  set fresh [worst_slack -$side]
  set difference [expr {$fresh - $signoff}]
  set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} { set status 1 }
  puts [format "handoff_sdc_check: %s %s: sign-off %.6f ns, fresh %.6f ns, difference %+.2f ps, %s" \
    $label $check $signoff $fresh [expr {$difference * 1000}] $verdict]
}
exit $status
