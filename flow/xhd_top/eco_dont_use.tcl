# Masters that the flow must not use (DONT_USE_CELLS, glob patterns), for the top's repair
# stage: eco_repair.tcl lists the instances on such a master before its edits, and stops if
# any other instance has one after them. run top-eco-repair-2 saw it fail on that run's
# layout, whose repair had run without the flow's dont-use list.

# instance name -> master, for every instance on a dont-use master
proc eco_dont_use_insts {patterns} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        dict set found [$inst getName] $master
        break
      }
    }
  }
  return $found
}

# stops if an instance is on a dont-use master that it was not on in before
proc eco_dont_use_check {patterns before} {
  set new {}
  dict for {name master} [eco_dont_use_insts $patterns] {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
      lappend new "$name ($master)"
    }
  }
  if {[llength $new]} {
    utl::error FLW 79 "eco: [llength $new] instances on dont-use masters, first [lrange $new 0 4]"
  }
  utl::info FLW 78 "eco: no new instance on a dont-use master"
}
