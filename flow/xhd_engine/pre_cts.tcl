# Clock structure
# The trunk is built here and the tree builder makes only the local trees at its taps.
# From a root buffer under the pin cluster the clock runs to the centre of the band, then
# as an H along the band's lower edge to the mouths of the four bank channels. Each mouth
# drives three taps for its quarter of the engine (the flops of the band, the flops of
# the bank channel, the clock gates of both) and a spine to its SRAM feeds. post_cts.tcl
# then evens out the taps, gates and feeds with pads.
global engine_clock
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

set trunk_cell BUFx24_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set feed_cell BUFx4f_ASAP7_75t_SL
set chain_spacing 130.0
set trunk_rise 8.0

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The net must not share the buffer's name, or a SPEF reader takes its nodes for pins.
proc clock_buffer {name master point input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set output [clock_net ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign $point x y
  $inst setLocation [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}] \
    [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  return $output
}

proc clock_chain {name master from to input spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set point [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set suffix [expr {$stage == $stages ? "" : "_$stage"}]
    set net [clock_buffer $name$suffix $master $point $net]
  }
  return $net
}

proc centroid {points} {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    lassign $point x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
}

# floorplan figures
set banks {}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend memories $inst
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 16 || [llength $memories] != 19} {
  utl::error FLW 940 "expected 16 banks among 19 SRAMs, found [llength $banks] and [llength $memories]"
}
set field_top 0.0
set channel_x {}
foreach bank $banks {
  set field_top [expr {max($field_top, [micron [[$bank getBBox] yMax]])}]
}
for {set channel 0} {$channel < 4} {incr channel} {
  set edges {}
  foreach bank $banks {
    if {[regexp "g_channel\\\\?\\\[$channel\\\\?\\\]" [$bank getName]]} {
      lappend edges [micron [[$bank getBBox] xMin]] [micron [[$bank getBBox] xMax]]
    }
  }
  set edges [lsort -real $edges]
  lappend channel_x [expr {([lindex $edges 3] + [lindex $edges 4]) / 2}]
}
set quarter_width [expr {($core_right - $core_left) / 4}]

proc quarter {x core_left quarter_width} {
  return [expr {max(0, min(3, int(floor(($x - $core_left) / $quarter_width))))}]
}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, far ahead of the flops.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# trunk
lassign [centre_of [lindex [$clock_port getBPins] 0]] pin_x pin_y
set trunk_y [expr {$field_top + $trunk_rise}]
set centre_x [expr {($core_left + $core_right) / 2}]
set root [clock_buffer clock_root $trunk_cell [list $pin_x [expr {$pin_y - 4.0}]] $clock_net]
set centre [clock_chain clock_centre $trunk_cell [list $pin_x [expr {$pin_y - 4.0}]] \
  [list $centre_x $trunk_y] $root $chain_spacing]
set mouths {}
foreach side {0 1} {
  set half_x [expr {([lindex $channel_x [expr {2 * $side}]] + [lindex $channel_x [expr {2 * $side + 1}]]) / 2}]
  set half [clock_buffer clock_half$side $trunk_cell [list $half_x $trunk_y] $centre]
  foreach channel [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    lappend mouths [clock_buffer clock_mouth$channel $trunk_cell [list [lindex $channel_x $channel] $trunk_y] $half]
  }
}

# clock gates beside their flops
# The placer leaves a gate near its enable logic, up to 100 um from its flops, and the
# gated tree then carries that wire. Each gate moves to the centre of its flops.
proc gate_flops {gate} {
  set points {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [centre_of [$iterm getInst]]
    }
  }
  return $points
}
# large gates
# A gate with more than 48 flops gets a copy with the same enable for every further 48,
# each clocking a compact group of them, because the tree behind one gate of 184 flops
# came 22 ps after every other branch. Gates whose enable comes from a data port stay
# single, so that no port reaches more register pins (every enable sees the reset, and so
# rst_n and test_mode).
source [file join [file dirname [info script]] .. scripts port_registers.tcl]
set gate_limit 48
set copied_gates 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lappend flops [list $pin {*}[centre_of [$pin getInst]]]
    }
  }
  lassign [port_fanin [[$gate findITerm ENA] getNet]] sources ports depth
  set ports [lsearch -all -inline -not -regexp $ports {^(rst_n|test_mode|scan_en)$}]
  if {[llength $flops] <= $gate_limit || [llength $ports]} {
    continue
  }
  set flops [lsort -real -index 2 [lsort -real -index 1 $flops]]
  set copies [expr {int(ceil([llength $flops] / double($gate_limit)))}]
  set size [expr {int(ceil([llength $flops] / double($copies)))}]
  for {set copy 1} {$copy < $copies} {incr copy} {
    set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
    foreach pin {ENA SE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [clock_net [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]_copy${copy}_clock]
    [$twin findITerm GCLK] connect $net
    foreach member [lrange $flops [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]] {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $net
    }
    $twin setLocation {*}[$gate getLocation]
    $twin setPlacementStatus PLACED
    lappend sinks [$twin findITerm CLK]
    incr copied_gates
  }
}

set moved_gates 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set points [gate_flops $inst]
    if {[llength $points]} {
      lassign [centroid $points] x y
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr moved_gates
    }
  }
}

# taps
# Flops go to the tap of their quarter and part (band or bank channel), fed from the
# quarter's mouth. A clock gate and the tree behind it take about three more stages than
# a tap's own tree, so the gates hang directly on taps of their own, at most eight gates
# a tap in a row across the quarter, fed from the centre of the band two stages ahead of the
# mouths. With a tree above the gates the gated flops came 60 ps after the others, and with
# one tap for all the gates of a quarter 20 ps later still. post_cts.tcl evens out what is
# left.
set groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre_of $inst] x y
  set part [expr {$y >= $field_top ? "band" : "channel"}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set part gates
  }
  dict lappend groups [quarter $x $core_left $quarter_width]/$part [list $iterm $x $y]
}
set gate_cluster 8
set taps {}
dict for {key members} $groups {
  lassign [split $key /] channel part
  if {$part ne "gates"} {
    dict set taps clock_tap_${part}$channel $members
    continue
  }
  set members [lsort -real -index 2 $members]
  set clusters [expr {int(ceil([llength $members] / double($gate_cluster)))}]
  set size [expr {int(ceil([llength $members] / double($clusters)))}]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    dict set taps clock_tap_gates${channel}_$cluster [lrange $members [expr {$cluster * $size}] [expr {($cluster + 1) * $size - 1}]]
  }
}
set cts_nets {}
dict for {name members} $taps {
  regexp {^clock_tap_([a-z]+)(\d)} $name -> part channel
  set point [centroid [lmap member $members {lrange $member 1 2}]]
  set source [expr {$part eq "gates" ? $centre : [lindex $mouths $channel]}]
  set tap [clock_buffer $name $tap_cell $point $source]
  foreach member $members {
    [lindex $member 0] connect $tap
  }
  if {$part ne "gates"} {
    lappend cts_nets [$tap getName]
  } else {
    foreach member $members {
      set gated [[[[lindex $member 0] getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend cts_nets [$gated getName]
      }
    }
  }
}

# SRAM feeds
# Each SRAM has a buffer beside its clock pin, on a spine from its quarter's mouth.
set spines {}
set engine_clock [dict create feeds {}]
foreach inst $memories {
  set iterm [$inst findITerm clk]
  lassign [centre_of $inst] x y
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {$found} {
    set x [micron $pin_x]
    set y [micron $pin_y]
  }
  set channel [quarter $x $core_left $quarter_width]
  if {![dict exists $spines $channel]} {
    dict set spines $channel [clock_buffer clock_spine$channel $trunk_cell \
      [list [lindex $channel_x $channel] [expr {$trunk_y - 3.0}]] [lindex $mouths $channel]]
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_clock_feed
  set feed [clock_buffer $name $feed_cell [list $x $y] [dict get $spines $channel]]
  $iterm connect $feed
  dict lappend engine_clock feeds $name
}
utl::info FLW 942 [format "clock trunk to %d mouths at y = %.2f um, %d taps, %d gate copies, %d clock gates moved to their flops, %d SRAM feeds on %d spines" \
  [llength $mouths] $trunk_y [dict size $taps] $copied_gates $moved_gates [llength $memories] [dict size $spines]]

set ::env(CTS_ARGS) [list -sink_clustering_enable -no_insertion_delay -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -clk_nets [join $cts_nets]]
