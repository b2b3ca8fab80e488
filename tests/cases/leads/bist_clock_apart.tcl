# SRAM BIST clock apart from A_CLK

# Read the final layout
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Move the BIST clock pin of the first SRAM by name onto the clock port's net, ahead of the whole tree
set srams [lsort [lmap inst [$block getInsts] { expr {[string match RM_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]]
if {![llength $srams]} { error "case: no SRAM in [$block getName]" }
set sram [$block findInst [lindex $srams 0]]
set pin [$sram findITerm A_BIST_CLK]
set root [[$block findBTerm clk] getNet]
if {[$pin getNet] eq $root} { error "case: A_BIST_CLK of [$sram getName] is already on [$root getName]" }
$pin disconnect
$pin connect $root
puts "case: A_BIST_CLK of [$sram getName] moved to [$root getName]"

write_db $::env(CASE_OUT)
