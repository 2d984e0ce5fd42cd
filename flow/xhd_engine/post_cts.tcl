global engine_macro_clocks plans options leads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc late_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 944 "no clock arrival at [$iterm getName]"
  }
  return $arrival
}

proc leaf_arrival {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc delay_leaf {leaf size pass} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_[regsub {^.*_} [[$leaf getMaster] getName] {}]]
  set base [regsub -all {[^A-Za-z0-9_]} [$leaf getName] _]
  # The net must not share the buffer's name, or a SPEF reader takes its nodes for pins.
  set buffer [odb::dbInst_create $block $master ${base}_delay$pass]
  set net [odb::dbNet_create $block ${base}_delay${pass}_net]
  $net setSigType CLOCK
  set input [$leaf findITerm A]
  set parent [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc undelay_leaf {leaf} {
  set input [$leaf findITerm A]
  set net [$input getNet]
  set buffer [[$net getFirstOutput] getInst]
  set parent [[$buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $parent
}

# leaf delay
# The tree builder leaves some 50 ps at SS between the leaves that reach down into the bank
# channels and those in the top band. Each leaf buffer whose flops are more than 8 ps ahead
# of the 90th percentile of all flops gets a delay buffer in front of it, in the size that
# comes nearest, tried in rounds as for the SRAM feeds below. A second pass adds another
# where one buffer was not enough.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend leaves [$driver getInst] $iterm
  }
}
set arrivals {}
dict for {leaf sinks} $leaves {
  foreach iterm $sinks {
    lappend arrivals [late_arrival $iterm]
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
set spread_before [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
set delayed 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set early {}
  dict for {leaf sinks} $leaves {
    set arrival [leaf_arrival $sinks]
    if {$arrival < $target - 8} {
      dict set early $leaf [list none [expr {$target - $arrival}]]
    }
  }
  foreach size {BUFx2 BUFx4f BUFx6f BUFx12f} {
    dict for {leaf best} $early {
      delay_leaf $leaf $size $pass
    }
    estimate_parasitics -placement
    dict for {leaf best} $early {
      set miss [expr {abs($target - [leaf_arrival [dict get $leaves $leaf]])}]
      if {$miss < [lindex $best 1]} {
        dict set early $leaf [list $size $miss]
      }
    }
    foreach leaf [dict keys $early] {
      undelay_leaf $leaf
    }
  }
  dict for {leaf best} $early {
    if {[lindex $best 0] ne "none"} {
      delay_leaf $leaf [lindex $best 0] $pass
      incr delayed
    }
  }
  estimate_parasitics -placement
}
set arrivals {}
dict for {leaf sinks} $leaves {
  foreach iterm $sinks {
    lappend arrivals [late_arrival $iterm]
  }
}
set arrivals [lsort -real $arrivals]
utl::info FLW 948 [format "%d delay buffers on %d leaf buffers toward %.1f ps, flop spread %.1f ps before and %.1f ps after" \
  $delayed [dict size $leaves] $target $spread_before [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# ungated tree
# Nets reached from the SRAMs' own clock net through clock buffers alone. Only these may
# clock an SRAM, because the nets behind a clock gate are gated.
set tree_nets {}
set queue [lsort -unique [dict values $engine_macro_clocks]]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $tree_nets $name]} {
    continue
  }
  dict set tree_nets $name $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [[$output getNet] getName]
      }
    }
  }
}

# register clock pins, and the leaf nets of the ungated tree with their drivers
set flop_pins {}
set leaf_drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend flop_pins [list $iterm {*}[location $iterm]]
  set net [$iterm getNet]
  if {[dict exists $tree_nets [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $leaf_drivers [$net getName]]} {
      dict set leaf_drivers [$net getName] [list $driver {*}[location $driver]]
    }
  }
}
utl::info FLW 945 "[dict size $tree_nets] ungated clock nets, [dict size $leaf_drivers] of them clocking flops, [llength $flop_pins] flops"

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# neighbours and the nearest leaf net of each SRAM clock pin
set radius [expr {25 * $dbu}]
set plans {}
foreach name [dict keys $engine_macro_clocks] {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [location $iterm] x y
  set near {}
  set ranked {}
  foreach entry $flop_pins {
    lassign $entry flop fx fy
    set d [distance $x $y $fx $fy]
    lappend ranked [list $d $flop]
    if {$d <= $radius} {
      lappend near $flop
    }
  }
  if {[llength $near] < 4} {
    set near [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 7] {lindex $entry 1}]
  }
  set best ""
  dict for {net entry} $leaf_drivers {
    lassign $entry driver dx dy
    set d [distance $x $y $dx $dy]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $net $driver]
    }
  }
  lassign $best d leaf driver
  set plan [dict create iterm $iterm x $x y $y near $near leaf $leaf \
    vt [regsub {^.*_} [[[$driver getInst] getMaster] getName] {}]]
  set net [[[$driver getInst] findITerm A] getNet]
  foreach level {1 2 3} {
    dict set plan $level [$net getName]
    set upper [$net getFirstOutput]
    if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
      set net [[[$upper getInst] findITerm A] getNet]
    }
  }
  dict set plans $name $plan
}

# SRAM clock feeds
# Each SRAM is tried on its nearest leaf net, and behind a buffer of its own in four sizes
# fed from one, two or three levels above that leaf. The levels are about 30 ps apart at
# SS, and the buffer sizes and the wire to the SRAM fill the steps between them.
set options {direct}
foreach level {1 2 3} {
  foreach size {BUFx4f BUFx6f BUFx12f BUFx24} {
    lappend options [list $level $size]
  }
}

proc attach {name plan option} {
  set block [ord::get_db_block]
  set iterm [dict get $plan iterm]
  if {$option eq "direct"} {
    $iterm connect [$block findNet [dict get $plan leaf]]
    return
  }
  lassign $option source size
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_[dict get $plan vt]]
  set base [regsub -all {[^A-Za-z0-9_]} [regsub {/u_ram$} $name {}] _]
  set buffer [odb::dbInst_create $block $master ${base}_clock_buffer]
  set net [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet [dict get $plan $source]]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # The buffer stands at the source net's sink nearest the SRAM, so that the source net
  # gains only a pin and the long wire is the buffer's own.
  set source_net [$block findNet [dict get $plan $source]]
  set feed ""
  foreach sink [$source_net getITerms] {
    if {[$sink isOutputSignal] || [$sink getInst] eq $buffer} {
      continue
    }
    lassign [location $sink] sx sy
    set d [distance [dict get $plan x] [dict get $plan y] $sx $sy]
    if {$feed eq "" || $d < [lindex $feed 0]} {
      set feed [list $d $sx $sy]
    }
  }
  lassign $feed d sx sy
  $buffer setLocation $sx $sy
  $buffer setPlacementStatus PLACED
}

proc detach {name plan} {
  set iterm [dict get $plan iterm]
  set net [$iterm getNet]
  $iterm disconnect
  if {[string match *_clock_buffer [[[$net getFirstOutput] getInst] getName]]} {
    set buffer [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc lead {plan} {
  set flops [lmap flop [dict get $plan near] {late_arrival $flop}]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  return [expr {$mean - [late_arrival [dict get $plan iterm]]}]
}

# Every SRAM takes each option in turn, with one estimate a round, and the option whose
# lead is nearest 7.5 ps is kept. Feeds that share a net slow each other, so the leads
# then move. Each SRAM outside 0 to 15 ps moves by the differences between its options
# measured in the rounds, at most four times.
set leads {}
foreach option $options {
  dict for {name plan} $plans {
    attach $name $plan $option
  }
  estimate_parasitics -placement
  dict for {name plan} $plans {
    dict set leads $name $option [lead $plan]
  }
  dict for {name plan} $plans {
    detach $name $plan
  }
}
dict for {name values} $leads {
  utl::info FLW 949 "$name [join [dict values [dict map {option value} $values {
    format "%s %.1f" [join $option :] $value
  }]] {, }]"
}

proc nearest {name shift} {
  global options leads
  set chosen ""
  foreach option $options {
    set miss [expr {abs([dict get $leads $name $option] + $shift - 7.5)}]
    if {$chosen eq "" || $miss < [lindex $chosen 1]} {
      set chosen [list $option $miss]
    }
  }
  return [lindex $chosen 0]
}

dict for {name plan} $plans {
  dict set plans $name chosen [nearest $name 0]
  attach $name $plan [dict get $plans $name chosen]
}
estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
  set moved 0
  dict for {name plan} $plans {
    set current [lead $plan]
    if {$current >= 0 && $current <= 15} {
      continue
    }
    set shift [expr {$current - [dict get $leads $name [dict get $plan chosen]]}]
    set option [nearest $name $shift]
    if {$option ne [dict get $plan chosen]} {
      detach $name $plan
      attach $name $plan $option
      dict set plans $name chosen $option
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
global_connect
set outside 0
dict for {name plan} $plans {
  set value [lead $plan]
  utl::info FLW 946 [format "%-64s %-10s lead %5.1f ps over %d flops" $name [join [dict get $plan chosen] :] \
    $value [llength [dict get $plan near]]]
  if {$value < 0 || $value > 15} {
    incr outside
  }
}
if {$outside} {
  utl::warn FLW 947 "$outside SRAM clock pins outside 0 to 15 ps ahead of their flops"
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair at both corners
repair_timing_helper

# clock cells off the rail ends
# A row beside a macro halo can run up to 2.2 um from its end to the first M5 strap, so a
# rail there is fed from one side only. Clock drivers switch every cycle, and two BUFx24 at
# such an end gave the worst drop on VDD. Each clock buffer or inverter whose centre lies
# outside the first and last strap pair of its row moves onto that pair, held FIRM while
# the rest of the row is legalized around it.
proc m5_straps {block net_name} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

proc strap_centres {net_name ylow yhigh} {
  set centres {}
  foreach strap $::rail_straps($net_name) {
    lassign $strap x strap_low strap_high
    if {$strap_low <= $ylow && $strap_high >= $yhigh} {
      lappend centres $x
    }
  }
  return [lsort -integer $centres]
}

proc rail_end_shift {block inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] != [$box yMin] || [$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} {
      continue
    }
    set power [strap_centres VDD [$box yMin] [$box yMax]]
    set ground [strap_centres VSS [$box yMin] [$box yMax]]
    set first {}
    set last {}
    foreach centres [list $power $ground] {
      set inside {}
      foreach x $centres {
        if {$x >= [$row_box xMin] && $x <= [$row_box xMax]} {
          lappend inside $x
        }
      }
      if {$inside eq {}} {
        return 0
      }
      lappend first [lindex $inside 0]
      lappend last [lindex $inside end]
    }
    set start [expr {([lindex $first 0] + [lindex $first 1]) / 2}]
    set end [expr {([lindex $last 0] + [lindex $last 1]) / 2}]
    if {$centre < [tcl::mathfunc::min {*}$first]} {
      return [expr {$start - $centre}]
    }
    if {$centre > [tcl::mathfunc::max {*}$last]} {
      return [expr {$end - $centre}]
    }
    return 0
  }
  return 0
}

proc clock_driver {inst} {
  if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc overlaps_fixed {block x y width} {
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      return 1
    }
  }
  return 0
}

set ::rail_straps(VDD) [m5_straps $block VDD]
set ::rail_straps(VSS) [m5_straps $block VSS]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![clock_driver $inst]} {
    continue
  }
  set shift [rail_end_shift $block $inst]
  if {$shift == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getBBox] getDX]
  set target [expr {$x + round(double($shift) / $site_width) * $site_width}]
  set placed 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {
    set candidate [expr {$target + $step * $site_width}]
    if {![overlaps_fixed $block $candidate $y $width]} {
      $inst setLocation $candidate $y
      $inst setPlacementStatus FIRM
      lappend moved $inst
      set placed 1
      break
    }
  }
  if {!$placed} {
    utl::warn FLW 962 "no free place on the strap pair for [$inst getName]"
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
set stranded 0
foreach inst [$block getInsts] {
  if {[clock_driver $inst] && [rail_end_shift $block $inst] != 0} {
    incr stranded
  }
}
utl::info FLW 963 "[llength $moved] clock cells moved off rail ends, $stranded left outside a strap pair"
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
