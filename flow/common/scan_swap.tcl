# Scan flop swap

source $::env(ROOT)/flow/common/scan_twins.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Replace each flop by its twin under the same name, with the chain input on its own Q until stitching
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set twin [$db findMaster [dict get $scan_twins $name]]
    set instance [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $instance]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    if {![dict exists $pins Q]} {
        dict set pins Q [odb::dbNet_create $block ${instance}_q]
        [$scan findITerm Q] connect [dict get $pins Q]
    }
    [$scan findITerm SCE] connect $scan_en
    [$scan findITerm SCD] connect [dict get $pins Q]
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
