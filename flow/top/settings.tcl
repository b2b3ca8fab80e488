# Top settings

# Floorplan
# The routes past the SRAM pairs overflowed corridors of 134 um, so each corridor beside the stack is planned at
# 145 um at least.
set sram_corridor 145.0
# The valleys between the pairs' pin edges, upper and lower, in the global router's 7.2 um gcells. The full block's
# 19 (136.80 um) are about the 36 rows planned before the pin edges went onto the gcells. The derivative's hub logic
# sends 1.6 times as many wires out of the lower valley as out of the upper, up to 525 across a mouth of 19 gcells of
# 27 to 28 tracks, so its lower valley takes two gcells of the upper one.
set gcell 7.2
set sram_valley_gcells {19 19}
if {$top_name eq "ctp_e2_top"} {
  set sram_valley_gcells {17 21}
}
# The rail vias of a TopMetal1 strap closed four of the 28 horizontal tracks of each gcell at the derivative's valley
# mouths, where the strap stood 6.72 and 8.80 um from the stack's edges. The stack's edges keep two gcells from every
# strap where the corridors leave room.
set strap_clearance [expr {2 * $gcell}]

# Clock tree
# The tree step clocks each SRAM about 0.4 ns ahead of its read flops on the placed tree, at least 0.3 ns. With a
# balanced tree their read missed by 0.05 ns at slow and their write data and read enable kept 0.70 ns of setup,
# so this lead leaves both about the same slack.
set sram_clock_target 0.4
set sram_clock_minimum 0.3
set sram_clock_buffer sg13g2_buf_8
# Routing added 0.06 to 0.46 ns to those leads. On release 3.0's sign-off the read slack was the lead less 0.11 to
# 0.32 ns and the address and control setup 0.95 to 1.94 ns less the lead, so the routed lead is held to 0.5 to
# 0.7 ns, which keeps at least 0.18 ns on the read and 0.25 ns on those inputs.
set sram_lead_window {0.5 0.7}
# The top's tree has no slew aim of its own, so when the ECO moves an SRAM's clock buffer the slew at the pin is held
# to the largest that release 3.0 signed off (sample SRAM 3, 0.375 ns at slow)
set sram_clock_max_slew 0.375
