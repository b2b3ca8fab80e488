# ctp_top clock tree variant: feed late gated branches one level higher
#
# A clock gate whose registers land 0.05 ns or more after the mean register arrival, on estimated wires, is moved
# up its branch to the nearest net of the clock's polarity above its driver, in up to three rounds. It widens the
# spread after routing (run records *Closure: flow timing against sign-off, the ECO stage and the top's clock tree*
# and *Clock skew of the top*), so the flow leaves it off.

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
proc gated_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend found {*}[gated_sinks [$output getNet]] }
      }
    } elseif {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] } }
  return ""
}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue

    # Leave out registers without a clock, such as the spare flops
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} { lappend arrivals $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set lifted 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set late [tcl::mathfunc::max {*}[lmap pin $sinks { get_property [get_pins $pin] arrival_max_rise }]]
    set input [$gate findITerm CLK]
    set driver [driver_of [$input getNet]]
    if {$late < $mean + 0.05} continue
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue

    # Go up across an even number of inverters, so that the gate keeps the clock's polarity
    set above [[$driver findITerm A] getNet]
    set inverted [string match sg13g2_inv_* [[$driver getMaster] getName]]
    while {$inverted && $above ne "NULL" && [set upper [driver_of $above]] ne "" && [string match clkbuf* [$upper getName]]} {
      set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$upper getMaster] getName]]}]
      set above [[$upper findITerm A] getNet]
    }
    if {$inverted || $above eq "NULL" || [driver_of $above] eq ""} continue
    $input disconnect
    $input connect $above
    incr lifted
  }
  puts [format "cts: round %d, mean register arrival %.3f ns, %d gates lifted" $round $mean $lifted]
  if {!$lifted} break
}

