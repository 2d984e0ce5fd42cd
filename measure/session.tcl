proc fail {text} {
  puts "MEASURE ERROR $text"
  exit 2
}

proc need_inputs {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] cannot be read"
    }
  }
}

# The reader takes each file's own *DIVIDER; sign-off's SPEF names hierarchy with "|", and
# the netlists' flat names carry "/", so the session keeps its divider "/". Set to the
# file's divider, it left 29,256 of the engine's drivers unannotated on sign-off's layout
# (run top-signoff-1).
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider eq ""} {
    fail "$file has no *DIVIDER line"
  }
  if {[catch {read_spef {*}$args $file} message]} {
    fail "read_spef $args $file: $message"
  }
}

source [file join [file dirname [info script]] annotation.tcl]

# drivers with loads and no parasitics fail the session
proc check_annotation {} {
  if {[catch {unannotated_drivers} found]} {
    fail $found
  }
  lassign $found listed unannotated
  if {[llength $unannotated]} {
    fail "drivers with loads have no parasitics ($listed drivers unannotated), first [lindex $unannotated 0]"
  }
}

# Before the tree the port net drives every register of the top, and each engine's clk
# net every register of its engine.
proc clock_loads {net_name {prefix ""}} {
  set count 0
  foreach pin [leaf_pins [get_nets $net_name]] {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"
        && [string match $prefix* [get_full_name $pin]]} {
      incr count
    }
  }
  return $count
}

# worst slack through each engine data pin
# Paths through an input pin end at the loads of its net inside the engine, and paths
# through an output pin pass the loads outside it. With the engine's timing view the only
# load inside is the view's own pin. The slack of a pin that is not an endpoint can come
# out of OpenSTA's required times up to 78 ps above the worst path through it (flat, at
# u_engine3/in_data[31] at SS), so the figures come from paths: the worst few to every
# endpoint across the boundary, then a search of its own for any pin that they miss.
# One line a pin and check, in ps, or "none" where no path is timed.
proc write_engine_pins {path engines} {
  set keys {}
  set boundary {}
  set owners {}
  foreach engine $engines {
    foreach pin [get_pins $engine/*] {
      set port [get_property $pin name]
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      if {$port eq "clk" || $direction ni {input output} || [llength $net] != 1 || $net eq "NULL"} {
        continue
      }
      set key [list $engine $port $direction]
      lappend keys $key
      lappend boundary $pin
      foreach leaf [leaf_pins $net] {
        set inside [string match $engine/* [get_full_name $leaf]]
        set load [expr {[$leaf is_top_level_port] ? [get_property $leaf direction] eq "output"
                        : [get_property $leaf direction] eq "input"}]
        if {$load && $inside == ($direction eq "input")} {
          dict lappend owners [get_full_name $leaf] $key
        }
      }
    }
  }

  set worst {}
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1000000 \
      -endpoint_path_count 4 -unique_paths_to_endpoint]
    foreach end $ends {
      set slack [expr {[$end slack] * 1e12}]
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $owners $name]} {
          foreach key [dict get $owners $name] {
            if {![dict exists $worst $check $key] || $slack < [dict get $worst $check $key]} {
              dict set worst $check $key $slack
            }
          }
        }
      }
    }
    foreach key $keys pin $boundary {
      if {![dict exists $worst $check $key]} {
        set end [lindex [find_timing_paths -path_delay $side -through $pin -group_path_count 1] 0]
        if {$end ne ""} {
          dict set worst $check $key [expr {[$end slack] * 1e12}]
        }
      }
    }
  }

  set file [open $path w]
  foreach key $keys {
    lassign $key engine port direction
    foreach check {setup hold} {
      set slack none
      if {[dict exists $worst $check $key]} {
        set slack [format %.2f [dict get $worst $check $key]]
      }
      puts $file [format "pin\t%s\t%s\t%s\t%s\t%s" $check $engine $port $direction $slack]
    }
  }
  close $file
}
