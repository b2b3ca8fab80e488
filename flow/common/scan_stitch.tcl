# Scan chain stitching by location

source $::env(ROOT)/flow/common/scan_twins.tcl
source $::env(ROOT)/flow/common/scan_port.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains [expr {[info exists scan_chains] ? $scan_chains : 4}]
set band [expr {round(([info exists scan_band] ? $scan_band : 15.12) * $dbu)}]

# Order the scan flops in a serpentine over bands of rows
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set base [expr {[llength $flops] / $chains}]
set extra [expr {[llength $flops] % $chains}]

# Find the net of a port, making one where the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Cut the serpentine into chains that differ by one flop at most, scan_in[j] to scan_out[j], and list their
# lengths for the shift test
file mkdir $reports
set chain_list [open $reports/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set previous [port_net "scan_in\[$chain\]"]
    foreach member $members {
        set inst [lindex $member 2]
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # Drive the scan output from the last flop
    drive_scan_out "scan_out\[$chain\]" $previous 0
    puts "scan: chain $chain scan_in\[$chain\] -> [llength $members] flops -> scan_out\[$chain\]"
    puts $chain_list "$chain [llength $members]"
}
close $chain_list
