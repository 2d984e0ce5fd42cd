global engine_clock

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# groups and their sinks
# A tap's group is the flops its local tree reaches, a gate's the flops behind it, and a
# feed's its SRAM. Pads go in front of the group's root pin.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc late_arrival {iterm} {
  set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 944 "no clock arrival at [$iterm getName]"
  }
  return $arrival
}

proc group_arrival {group} {
  set total 0.0
  foreach iterm [dict get $group sinks] {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength [dict get $group sinks]]}]
}

set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_tap_band* $name] || [string match clock_tap_channel* $name]} {
    dict set groups $name [dict create kind tap root [$inst findITerm A] \
      sinks [tree_sinks [[$inst findITerm Y] getNet]]]
  } elseif {[string match ICG* $master]} {
    dict set groups $name [dict create kind gate root [$inst findITerm CLK] \
      sinks [tree_sinks [[$inst findITerm GCLK] getNet]]]
  } elseif {$name in [dict get $engine_clock feeds]} {
    dict set groups $name [dict create kind feed root [$inst findITerm A] \
      sinks [tree_sinks [[$inst findITerm Y] getNet]]]
  }
}
dict for {name group} $groups {
  if {![llength [dict get $group sinks]]} {
    utl::warn FLW 943 "clock group $name ([dict get $group kind]) reaches no sink and is left out"
    dict unset groups $name
  }
}

# SRAM references
# A bank's lead counts against its own address registers, which launch into its inputs;
# the staging memory and the symbol tables count against the latest branch.
proc group_early {group} {
  set total 0.0
  foreach iterm [dict get $group sinks] {
    set total [expr {$total + [get_property [sta::find_pin [$iterm getName]] arrival_min_rise]}]
  }
  return [expr {$total / [llength [dict get $group sinks]]}]
}
set address_gates {}
dict for {name group} $groups {
  if {[regexp {g_channel\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\]\.u_address_gate} $name -> channel bank]} {
    dict set address_gates $channel/$bank $name
  }
}
dict for {name group} $groups {
  if {[dict get $group kind] eq "feed"} {
    set reference ""
    if {[regexp {g_channel__(\d)___u_channel_g_bank__(\d)___u_bank} $name -> channel bank]
        && [dict exists $address_gates $channel/$bank]} {
      set reference [dict get $address_gates $channel/$bank]
    }
    dict set groups $name reference $reference
  }
}

# pads
# Every flop group is brought up to the latest one, and every SRAM to 7.5 ps ahead of its
# reference, the middle of the 0 to 15 ps window that limits hold buffers at the SRAM
# inputs. A pad is a small buffer beside the root pin, one a group per round, each round
# timed afresh.
set sram_lead 7.5
set pad_cell BUFx2_ASAP7_75t_SL
set pad_delay 12.0
set target 0.0
set first {}
dict for {name group} $groups {
  set arrival [group_arrival $group]
  dict set first $name $arrival
  utl::info FLW 949 [format "%-60s %-4s %5d sinks at %6.1f ps" $name [dict get $group kind] \
    [llength [dict get $group sinks]] $arrival]
  if {[dict get $group kind] ne "feed"} {
    set target [expr {max($target, $arrival)}]
  }
}

proc insert_pad {iterm name pad_cell} {
  set block [ord::get_db_block]
  set input [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set pads 0
for {set round 1} {$round <= 30} {incr round} {
  set added 0
  dict for {name group} $groups {
    set goal $target
    if {[dict get $group kind] eq "feed"} {
      set reference [dict get $group reference]
      set goal [expr {($reference eq "" ? $target : [group_arrival [dict get $groups $reference]]) - $sram_lead}]
    }
    if {$goal - [group_arrival $group] > $pad_delay / 2} {
      incr pads
      incr added
      insert_pad [dict get $group root] clock_pad$pads $pad_cell
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

# the result at SS, flops and SRAMs
set flop_times {}
set sram_times {}
set leads {}
dict for {name group} $groups {
  set arrival [group_arrival $group]
  if {[dict get $group kind] eq "feed"} {
    set reference [dict get $group reference]
    if {$reference eq ""} {
      set late_lead [expr {$target - $arrival}]
      set early_lead "-"
    } else {
      set late_lead [expr {[group_arrival [dict get $groups $reference]] - $arrival}]
      set early_lead [format %.1f [expr {[group_early [dict get $groups $reference]] - [group_early $group]}]]
      lappend leads $early_lead
    }
    lappend sram_times $arrival
    lappend leads $late_lead
    utl::info FLW 946 [format "%-60s first %6.1f now %6.1f ps, lead %5.1f ps late, %s ps early" $name \
      [dict get $first $name] $arrival $late_lead $early_lead]
  }
  foreach iterm [dict get $group sinks] {
    if {[dict get $group kind] eq "feed"} {
      continue
    }
    lappend flop_times [late_arrival $iterm]
  }
}
set all_times [concat $flop_times $sram_times]
utl::info FLW 948 [format "%d pads on %d groups toward %.1f ps; flops %.1f to %.1f ps, SRAMs %.1f to %.1f ps, spread %.1f ps at SS" \
  $pads [dict size $groups] $target \
  [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] \
  [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
  [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
set outside 0
foreach lead $leads {
  if {$lead < 0 || $lead > 15} {
    incr outside
  }
}
if {$outside} {
  utl::warn FLW 947 "$outside SRAM leads outside 0 to 15 ps ahead of their reference, late or early"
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
