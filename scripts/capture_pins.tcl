# Capture flops of a pin

# Clock pins of the flops whose data pins a pin reaches through buffers and inverters, four cells deep at most
proc capture_clock_pins {pin} {
  set found {}
  set front [list $pin]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach driver $front {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_sequential]} {
          foreach other [get_pins -of_objects $cell] {
            if {[get_property $other is_register_clock]} { lappend found $other }
          }
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}
