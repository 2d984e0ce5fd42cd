# A net that eco_hold.py held for the ECO's routing passes (eco_route.tcl) is a special net
# with a copy of its wires and the property xhd_eco_held. Its own wire is detached from it,
# and the wire's id is kept in the property xhd_eco_wire.

proc eco_held {net} {
  return [expr {[odb::dbBoolProperty_find $net xhd_eco_held] ne "NULL"}]
}

# the held net's own wire, which eco_hold.py detached
proc eco_held_wire {net} {
  set property [odb::dbIntProperty_find $net xhd_eco_wire]
  # dbWire_getWire returns a wire for any id, so only a missing property shows a lost wire
  if {$property eq "NULL"} {
    return NULL
  }
  set wire [odb::dbWire_getWire [ord::get_db_block] [$property getValue]]
  odb::dbProperty_destroy $property
  return $wire
}

proc eco_open_nets {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  return $open
}

# every held net back to a plain net, with its own wire
proc eco_restore {} {
  set lost 0
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_held $net]} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    odb::dbProperty_destroy [odb::dbBoolProperty_find $net xhd_eco_held]
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 97 "eco_route: held net [$net getName] has a wire of the router's"
    }
    set wire [eco_held_wire $net]
    if {$wire eq "NULL"} {
      incr lost
    } else {
      $wire attach $net
    }
  }
  if {$lost} {
    utl::error FLW 85 "eco_route: $lost held nets came back without their wires"
  }
  set unrouted [eco_open_nets]
  if {$unrouted} {
    utl::error FLW 86 "eco_route: $unrouted nets without wires after routing"
  }
  utl::info FLW 87 "eco_route: held nets restored, every net routed"
}
