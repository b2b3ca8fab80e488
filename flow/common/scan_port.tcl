# Scan output ports

# Drive a scan output port from the end of its chain and take out the tie cell that held the port low. With
# through_buffer set, a buffer that drives the port stays and takes the chain on its input, as the top needs after
# buffering its ports. The tile stitches before its ports are buffered, so the buffer there is synthesis's from the
# tie, and the port leaves it.
proc drive_scan_out {name net through_buffer} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set held [$bterm getNet]
  set driver NULL
  if {$held ne "NULL"} {
    foreach iterm [$held getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
  }
  if {$through_buffer && $driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set held [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {$held ne "NULL" && [llength [$held getITerms]] == 1 && ![llength [$held getBTerms]]} {
    set tie [[lindex [$held getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $held
      set held NULL
    }
  }

  # Rename a tie net that still holds other loads, since a netlist writer would join it to the port by its name
  if {$held ne "NULL" && [$held getName] eq $name} {
    $held rename "[string map {[ _ ] {}} $name]_tie"
  }
}
