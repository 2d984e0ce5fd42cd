# Nets that carry a port's name without being that port's net
#
# Writing a netlist names a port's net after the port. An internal net that keeps a port's
# name (the top's scan stitching moves scan_out[N] from the net that was named after it to
# the chain's new last flop, and the old net keeps the name) is then merged with the port,
# and the netlist shows the port with two drivers. port_net_names_repair renames each such
# net; port_net_names_check stops the stage while any is left.

proc port_net_names_clashes {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      lappend clashes $net
    }
  }
  return $clashes
}

proc port_net_names_repair {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [port_net_names_clashes] {
    set old [$net getName]
    set base "[regsub -all {[\[\]]} $old _]internal"
    set name $base
    for {set i 1} {[$block findNet $name] ne "NULL"} {incr i} {
      set name "${base}_$i"
    }
    $net rename $name
    utl::info FLW 81 "port_net_names: net $old, which is not that port's net, renamed $name"
    incr renamed
  }
  return $renamed
}

proc port_net_names_check {} {
  set clashes [port_net_names_clashes]
  if {[llength $clashes]} {
    set names {}
    foreach net $clashes {
      lappend names [$net getName]
    }
    utl::error FLW 82 "port_net_names: [llength $clashes] nets carry a port's name without being its net: $names"
  }
  utl::info FLW 83 "port_net_names: every net that carries a port's name is that port's net"
}
