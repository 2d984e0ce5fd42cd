# Repeaters on long global routes, after the repair at global route (POST_GLOBAL_ROUTE_TCL)
#
# The repair at global route sizes and buffers nets on the Steiner tree between their pins,
# but the global routes of nets that cross the inner corner of the L detour round it, up to
# twice their Steiner length: in run top-grt-1 a two-pin net between repeaters 113 um apart
# had 39.7 fF of wire, and its load read 499 ps of slew on global route's parasitics after
# that repair. Such a net's slew is made by its wire, so a larger driver does not help; a
# repeater half way along it does. This step reads the global routes' parasitics and, for
# every signal net with an instance input pin over TOP_GRT_SLEW_LIMIT ns at the slow or the
# fast corner, puts a buffer (TOP_GRT_SLEW_BUFFER) at the fraction 0.5 of the way along an
# L-shaped path from the driver to the centroid of its far loads (eco_slew_lib.tcl, as the
# ECO stage's repeaters do; 0.4, 0.6, 0.3 or 0.7 where that point is in a macro or the
# notch), legalizes, and routes the changed nets globally again. It repeats up to
# TOP_GRT_SLEW_ROUNDS times while a pin is over the limit. The limit lies under the
# design's 0.32 ns because detailed routing and extraction read slew higher than global
# route does: on the routed engine of run engine-build-2 the extracted slew of pins over
# 0.2 ns was 1.08 times global route's in the median and 1.32 times at the ninetieth
# percentile. Clock nets are left to the tree scripts, and output ports to the ECO stage's
# swaps of their buffers. The buffers and the pins that they serve are listed in
# 5_1_grt_slew.txt among the reports.

source $::env(XHD_ROOT)/flow/xhd_top/eco_slew_lib.tcl

proc grt_slew_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# a pin's worst slew at the slow and fast corners, in ns
proc grt_slew_pin {pin} {
  if {![info exists ::grt_slew_scenes]} {
    set ::grt_slew_scenes {}
    foreach corner {slow fast} {
      array unset keys
      array set keys [list -corner $corner]
      lappend ::grt_slew_scenes [sta::parse_scenes_or_all keys]
    }
  }
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      foreach scenes $::grt_slew_scenes {
        set value [$vertex slew_scenes_string $rf $scenes max 0 3]
        if {![string is double -strict $value]} {
          utl::error FLW 120 "grt_slew: unread slew '$value' at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return [expr {$worst * [sta::time_ui_sta 1.0] * 1e9}]
}

# signal nets with an instance input pin over the limit: net -> those pins
proc grt_slew_violators {limit} {
  set nets [dict create]
  foreach pin [get_pins -quiet -filter "direction==input" */*] {
    if {[grt_slew_pin $pin] <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set dnet [sta::sta_to_db_net $net]
    if {$dnet eq "NULL" || [$dnet isSpecial] || [$dnet getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend nets [get_full_name $net] [get_full_name $pin]
  }
  return $nets
}

proc grt_slew_pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc grt_slew_run {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [grt_slew_env TOP_GRT_SLEW_LIMIT 0.24]
  set cell [grt_slew_env TOP_GRT_SLEW_BUFFER BUFx6f_ASAP7_75t_R]
  set rounds [grt_slew_env TOP_GRT_SLEW_ROUNDS 3]
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq ""} {
    utl::error FLW 121 "grt_slew: no buffer $cell in the libraries"
  }
  # blocked points: outside the die's box, in a macro or a placement blockage (the notch)
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set die [$block getDieArea]
  set ::grt_slew_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set ::grt_slew_boxes $boxes
  proc grt_slew_blocked {x y} {
    return [slew_blocked $x $y $::grt_slew_die $::grt_slew_boxes]
  }

  set report [open $::env(REPORTS_DIR)/5_1_grt_slew.txt w]
  puts $report "limit $limit ns at the slow and fast corners, global route's parasitics"
  set um [ord::dbu_to_microns 1]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set nets [grt_slew_violators $limit]
    puts $report "round $round: [dict size $nets] nets over the limit"
    if {[dict size $nets] == 0} {
      break
    }
    set before [slew_cells $block]
    global_route -start_incremental
    # the placement grid, which insert_buffer legalizes a single load's buffer on (it
    # stops with a floating-point exception in a session that has not built it); the
    # database is legal, so no cell moves here
    detailed_placement
    dict for {net_name load_names} $nets {
      set net [get_nets $net_name]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        puts $report "  $net_name: no single instance driver, left"
        continue
      }
      lassign [grt_slew_pin_xy $driver] dx dy
      # the loads at least half as far from the driver as the nearest one over the limit
      set reach {}
      foreach name $load_names {
        lassign [grt_slew_pin_xy [get_pins $name]] x y
        set far [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$reach eq "" || $far < $reach} {
          set reach $far
        }
      }
      set loads {}
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        lassign [grt_slew_pin_xy $pin] x y
        if {abs($x - $dx) + abs($y - $dy) >= $reach / 2.0} {
          lappend loads $pin
        }
      }
      set sx 0; set sy 0
      foreach pin $loads {
        lassign [grt_slew_pin_xy $pin] x y
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
      }
      set n [llength $loads]
      set cx [expr {round($sx / double($n))}]
      set cy [expr {round($sy / double($n))}]
      set point [slew_point_clear $dx $dy $cx $cy {0.5 0.4 0.6 0.3 0.7} grt_slew_blocked]
      if {$point eq ""} {
        set point [slew_point $dx $dy $cx $cy 0.5 grt_slew_blocked]
      }
      lassign $point x y
      set worst 0.0
      foreach name $load_names {
        set worst [expr {max($worst, [grt_slew_pin [get_pins $name]])}]
      }
      set inst [insert_buffer -buffer_cell $lib_cell -net $net -load_pins $loads \
        -location [list [expr {$x * $um}] [expr {$y * $um}]] -buffer_name grt_slew -net_name grt_slew_net]
      if {$inst eq "" || [sta::sta_to_db_inst $inst] eq "NULL"} {
        utl::error FLW 122 "grt_slew: no buffer after insert_buffer on $net_name"
      }
      incr total
      puts $report "  $net_name: [format %.3f $worst] ns, $cell [get_full_name $inst] at\
        [format {%.2f %.2f} [expr {$x * $um}] [expr {$y * $um}]] for $n loads; driver [get_full_name $driver] at\
        [format {%.2f %.2f} [expr {$dx * $um}] [expr {$dy * $um}]]"
    }
    detailed_placement
    global_route -end_incremental
    # only the new buffers are placed anew; report any other cell that legalizing moved
    set moved 0
    dict for {name was} $before {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [list [$inst getLocation] [[$inst getMaster] getName]] ne $was} {
        incr moved
      }
    }
    puts $report "  legalizing moved $moved other cells"
  }
  estimate_parasitics -global_routing
  set left [grt_slew_violators $limit]
  puts $report "after $total buffers: [dict size $left] nets over the limit"
  dict for {net_name load_names} $left {
    puts $report "  left $net_name: [llength $load_names] pins"
  }
  close $report
  utl::info FLW 123 "grt_slew: $total buffers, [dict size $left] nets left over $limit ns"
}

grt_slew_run
