# Procedures of the threshold-voltage swap on the routed top (eco_swap.tcl). A swap replaces
# a cell by its twin of another threshold voltage. In the kit's LEF the three twins of a
# cell differ only in the implant layers of their obstructions, so a swap moves no pin and
# no wire, and the routed database and its extracted parasitics stay valid.

# The threshold-voltage suffix of a standard-cell master, or "" for any other cell.
proc swap_vt {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc swap_twin {master vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" twin
  return $twin
}

# The next twin one step slower (SL, L, R) or faster, or "" past either end.
proc swap_step {master direction} {
  set order {SL L R}
  set vt [swap_vt $master]
  set index [lsearch $order $vt]
  if {$index < 0} {
    return ""
  }
  incr index [expr {$direction eq "slower" ? 1 : -1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return [swap_twin $master [lindex $order $index]]
}

# A master's pins and obstructions as text, with the implant layers left out: two masters
# that give the same text take the same place and the same wires.
proc swap_footprint {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 80 "swap: no master $master_name"
  }
  set text [list [$master getWidth] [$master getHeight] [$master getSite] [$master getType]]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend text [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  set shapes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      set name via
    } else {
      set name [$layer getName]
    }
    if {[regexp {VT[NP]$} $name]} {
      continue
    }
    lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend text [lsort $shapes]
  return $text
}

# Stops unless both masters have the same footprint.
proc swap_check_twins {from to} {
  if {[swap_footprint $from] ne [swap_footprint $to]} {
    utl::error FLW 81 "swap: $from and $to differ in more than their implant layers"
  }
}
