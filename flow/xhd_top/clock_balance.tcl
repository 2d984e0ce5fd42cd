source $::env(XHD_ROOT)/flow/scripts/top_clock_tree.tcl
source $::env(XHD_ROOT)/flow/scripts/top_clock_report.tcl

# Groups of sinks that are evened out: the registers of each tap, the registers behind
# each clock gate, and each engine with its published latency. A group is delayed by pads
# in front of its tap, gate or engine pin. Arrivals are late at SS and early at FF.
set block [ord::get_db_block]
set latency [top_engine_latency $::env(ENGINE_LATENCY_FILE)]
set_propagated_clock [all_clocks]

# stray tree buffers
# The tree builder puts the root buffer of some small trees at the die edge, up to 200 um
# from both its driver and its loads. Every tree buffer more than 20 um from the centre of
# its driver and loads moves to that centre.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    continue
  }
  set points {}
  set driver [$input getFirstOutput]
  if {$driver ne "NULL"} {
    lappend points [top_box_centre [[$driver getInst] getBBox]]
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend points [top_box_centre [[$iterm getInst] getBBox]]
    }
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  set centre [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
  lassign [top_box_centre [$inst getBBox]] x y
  if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) > 20.0} {
    top_place_at $inst $centre
    incr moved
  }
}
utl::info FLW 57 "clock_balance: $moved tree buffers moved to the centre of their nets"
# A load cell stays where the tree builder put it, beside its leaf buffer's first place, so
# a buffer moved above leaves it behind; the load cells follow their drivers here
# (tree_fixes.tcl), before the arrivals are measured.
tree_fixes_gate_buffers cts
tree_fixes_load_cells cts
detailed_placement
estimate_parasitics -placement

proc timing_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# Arrivals at both corners, each the middle of the group's earliest and latest sink.
proc group_corners {group} {
  upvar latency latency
  set corners {}
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set times {}
    foreach pin [dict get $group sinks] {
      lappend times [get_property $pin $property]
    }
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    if {[dict get $group kind] eq "engine"} {
      set middle [expr {$middle + [dict get $latency $corner]}]
    }
    lappend corners $middle
  }
  return $corners
}

# Groups are evened out at SS. Balancing on a blend with FF halved the skew at FF but
# let it grow past 100 ps at SS, where it is widest.
proc group_arrival {group} {
  return [lindex [uplevel [list group_corners $group]] 0]
}

proc insert_pad {iterm name {master BUFx2_ASAP7_75t_SL}} {
  set input [$iterm getNet]
  set output [top_clock_net $name]
  set location [[[$input getFirstOutput] getInst] getLocation]
  $iterm disconnect
  $iterm connect $output
  top_clock_buffer clock_pad_$name $master \
    [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    $input $output
}

proc remove_pad {iterm} {
  set net [$iterm getNet]
  set pad [[$net getFirstOutput] getInst]
  set input [[$pad findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $iterm connect $input
}

foreach clock {clk hclk} {
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_${clock}_* $name]} {
      dict set groups $name [dict create kind tap pad [$inst findITerm A] pads 0 \
        sinks [timing_pins [top_clock_sinks [[$inst findITerm Y] getNet]]]]
    } elseif {[top_is_clock_gate $inst] && [string match ${clock}_* [[[$inst findITerm CLK] getNet] getName]]} {
      dict set groups $name [dict create kind gate pad [$inst findITerm CLK] pads 0 \
        sinks [timing_pins [top_clock_sinks [[$inst findITerm GCLK] getNet]]]]
    } elseif {$clock eq "clk" && [[$inst getMaster] isBlock]} {
      # An engine's pads go in front of the last trunk buffer, so that a strong buffer
      # drives the engine's clock pin. From the last pad, a BUFx2, the edge at the pin
      # was 59 ps at FF.
      set trunk_end [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
      dict set groups $name [dict create kind engine pad [$trunk_end findITerm A] pads 0 \
        sinks [timing_pins [list [$inst findITerm clk]]]]
    }
  }
  # A group with no sinks behind it has no arrival to even out; it is named and left out.
  dict for {name group} $groups {
    if {![llength [dict get $group sinks]]} {
      utl::warn FLW 77 "clock_balance: $clock group $name ([dict get $group kind]) has no sinks and is left out"
      dict unset groups $name
    }
  }
  set target 0.0
  set initial {}
  dict for {name group} $groups {
    dict set initial $name [group_arrival $group]
    set target [expr {max($target, [dict get $initial $name])}]
  }

  # register delay
  # Stages go in front of clock_registers_CLOCK while every register group stays below
  # the latest group, which for clk is normally an engine.
  set stages 0
  set stage_delay 20.0
  set head [[$block findInst clock_registers_$clock] findITerm A]
  for {set round 0} {$round < 3} {incr round} {
    set room 1e9
    set first ""
    dict for {name group} $groups {
      if {[dict get $group kind] ne "engine"} {
        set room [expr {min($room, $target - [group_arrival $group])}]
        set first $group
      }
    }
    set count [expr {int(floor($room / $stage_delay))}]
    if {$count < 1} {
      break
    }
    set before [group_arrival $first]
    for {set i 0} {$i < $count} {incr i} {
      incr stages
      insert_pad $head ${clock}_delay_$stages
    }
    estimate_parasitics -placement
    set stage_delay [expr {max(5.0, ([group_arrival $first] - $before) / $count)}]
  }

  # bin pads
  # The groups of one bin share pads at the end of the bin's chain until its latest
  # group is within two pads of the target, so that each group needs only a few pads of
  # its own. Then each group gets pads until it is within half a pad of the target. Pads
  # go in one a round, each round timed afresh.
  set by_bin {}
  dict for {name group} $groups {
    if {[dict get $group kind] ne "engine"} {
      dict lappend by_bin [[[dict get $group pad] getNet] getName] $name
    }
  }
  set bin_pads 0
  set bin_ends [dict keys $by_bin]
  set bin_members [dict values $by_bin]
  for {set round 0} {$round < 30} {incr round} {
    set added 0
    for {set i 0} {$i < [llength $bin_ends]} {incr i} {
      set gap 1e9
      foreach name [lindex $bin_members $i] {
        set gap [expr {min($gap, $target - [group_arrival [dict get $groups $name]])}]
      }
      if {$gap < 2.0 * 30.0} {
        continue
      }
      set end [$block findNet [lindex $bin_ends $i]]
      set driver [[$end getFirstOutput] getInst]
      incr bin_pads
      set output [top_clock_net ${clock}_bin_pad$bin_pads]
      foreach iterm [$end getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          $iterm disconnect
          $iterm connect $output
        }
      }
      top_clock_buffer clock_pad_${clock}_bin_pad$bin_pads BUFx4_ASAP7_75t_SL \
        [list [ord::dbu_to_microns [lindex [$driver getLocation] 0]] [ord::dbu_to_microns [lindex [$driver getLocation] 1]]] \
        $end $output
      lset bin_ends $i [$output getName]
      incr added
    }
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }

  # group pads
  set pad_delay 20.0
  for {set round 0} {$round < 30} {incr round} {
    set added 0
    dict for {name group} $groups {
      if {$target - [group_arrival $group] > 0.5 * $pad_delay} {
        dict incr group pads
        insert_pad [dict get $group pad] ${clock}_pad_[string map {. _ [ _ ] _ \\ {}} $name]_[dict get $group pads]
        dict set groups $name $group
        incr added
      }
    }
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
  global_connect

  # one more trim on legal places
  detailed_placement
  estimate_parasitics -placement
  dict for {name group} $groups {
    set gap [expr {$target - [group_arrival $group]}]
    if {$gap > 0.6 * $pad_delay} {
      dict incr group pads
      insert_pad [dict get $group pad] ${clock}_pad_[string map {. _ [ _ ] _ \\ {}} $name]_[dict get $group pads]
    } elseif {$gap < -0.6 * $pad_delay && [dict get $group pads] > 0} {
      remove_pad [dict get $group pad]
      dict incr group pads -1
    }
    dict set groups $name $group
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  set pads 0
  set spread {}
  set file [open $::env(REPORTS_DIR)/4_clock_groups_$clock.txt w]
  puts $file [format "%-8s %6s %5s %9s %9s %9s %9s  %s" kind sinks pads before after after_ss after_ff group]
  dict for {name group} $groups {
    incr pads [dict get $group pads]
    set arrival [group_arrival $group]
    lassign [group_corners $group] slow fast
    lappend spread $arrival
    puts $file [format "%-8s %6d %5d %9.1f %9.1f %9.1f %9.1f  %s" [dict get $group kind] [llength [dict get $group sinks]] \
      [dict get $group pads] [dict get $initial $name] $arrival $slow $fast $name]
  }
  close $file
  utl::info FLW 56 [format "clock_balance: %s has %d groups at %.1f to %.1f ps (target %.1f), %d delay stages, %d bin pads, %d group pads" \
    $clock [dict size $groups] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target $stages $bin_pads $pads]
}
global_connect
