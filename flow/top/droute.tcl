# ctp_top detailed route

source [file dirname [info script]]/setup.tcl
set out $::env(TOP_BUILD)

read_db $out/groute.odb
read_guides $out/groute.guide
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $rc_script
set_routing_layers -signal Metal2-Metal5

# Route, curing antennas at the end
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $out/droute_drc.rpt -verbose 1
puts "droute: detailed route done"

# Mend what the router left, then count it
set markers [mend_routes]
puts "droute: $markers router violations left"
set antennas [check_antennas -report_file $out/droute_antenna.rpt]
puts "droute: $antennas antenna violations"

write_db $out/routed.odb
write_def $out/routed.def
puts "droute: done"
