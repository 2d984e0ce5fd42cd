# Repair of the routed top on its extracted parasitics
#
# Reads the database and SPEF that eco_extract.tcl wrote in a session of its own and makes
# the edits below. Cells that are not new, moved or resized stay where they are, and only
# the nets that the edits touched lose their wires; eco_hold.py and eco_route.tcl then route
# those alone.
#
#   1. clock load cells that stand far from their leaf's driver are moved next to it
#   2. each scan_out port that its chain's last flop drives directly gets a buffer
#   3. M7 straps over the middle of each engine (centre_straps.tcl)
#   4. repair_design on slew and capacitance, then repair_timing on setup and hold
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_route.sdc
# the flow's stages set the dont-use list themselves, and load_design does not: without it
# the repair of run top-eco-repair-2 used 117 HB1xp67 cells as wire buffers and SLVT cells
# for its swaps, and its routed layout missed setup by 169 ps behind one of them
set_dont_use $::env(DONT_USE_CELLS)
source $::env(XHD_ROOT)/flow/xhd_top/eco_dont_use.tcl
set eco_dont_use_before [eco_dont_use_insts $::env(DONT_USE_CELLS)]
set_propagated_clock [all_clocks]
source $::env(XHD_ROOT)/flow/scripts/top_paths.tcl
source $::env(XHD_ROOT)/flow/scripts/port_net_names.tcl
source $::env(XHD_ROOT)/flow/xhd_top/centre_straps.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}
port_net_names_check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_report {tag} {
  top_timing_summary $::env(REPORTS_DIR)/5_eco_$tag.txt
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_${tag}_drv.txt
  set count 0
  set file [open $::env(REPORTS_DIR)/5_eco_${tag}_drv.txt]
  foreach line [split [read $file] \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $file
  utl::info FLW 71 [format "eco %s: worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance lines" \
    $tag [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $count]
}
eco_report before

# the database before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

remove_fillers
source $::env(XHD_ROOT)/flow/xhd_top/route_pre.tcl
global_route -start_incremental -allow_congestion

# 1. clock load cells
# The tree builder balances a leaf with load cells (clkload*). Some stood up to 200 um from
# their leaf, at the die's top edge, and the wire to them gave the leaves of u_dispatch's
# command registers 0.49 ns of slew at SS (run top-signoff-1). Each one more than 20 um from
# its driver moves next to it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] dx dy
  lassign [$inst getLocation] lx ly
  if {abs($dx - $lx) + abs($dy - $ly) > 20 * $dbu} {
    $inst setLocation $dx $dy
    utl::info FLW 74 [format "eco: %s moved from (%.1f, %.1f) to its driver %s at (%.1f, %.1f) um" \
      [$inst getName] [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [$driver getName] \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
    incr moved
  }
}
utl::info FLW 75 "eco: $moved clock load cells moved"

# 2. scan_out ports
# The tree stage stitches the chains again after the ports were buffered, so a chain's last
# flop can drive its port directly. Such a port gets a BUFx4 of its own next to the pin.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> index
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$index]
  set port_net [odb::dbNet_create $block scan_out_port$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  if {[$net getName] eq [$bterm getName]} {
    $net rename scan_out_chain$index
  }
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 76 "eco: [$bterm getName] buffered, driven before by [$driver getName]"
}
port_net_names_repair
port_net_names_check

# 3. straps over the engines' middle
set keepouts [centre_straps_add]

# 4. repair
# The Liberty limit is the one that sign-off holds the pins to (0.32 ns); a margin of 15%
# leaves room for the wires that detailed routing gives the new nets.
repair_design -slew_margin 15 -cap_margin 15 -verbose
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_ECO_HOLD_MARGIN)
set ::env(TNS_END_PERCENT) 100
repair_timing_helper

# Cells that are not new, moved or resized stay locked, so that only those move.
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  } elseif {![dict exists $cells $name]} {
    lappend new_insts $name
  }
}
# New cells keep a site free on either side, since a cell abutting a routed one can leave
# that cell's pins without an access point (DRT-1231).
if {[llength $new_insts]} {
  set_placement_padding -instances $new_insts -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires to route again
# Every net whose pins, cells or places changed, and every net with an M7 guide across a
# new strap (the guides are a superset of where its M7 wires lie).
set changed 0
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set reroute 0
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    set reroute 1
    incr changed
  } else {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M7"} {
        continue
      }
      set box [$guide getBox]
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set reroute 1
        }
      }
      if {$reroute} {
        incr crossing
        break
      }
    }
  }
  if {$reroute && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 72 "eco: $changed nets changed and $crossing nets across the new straps lose their wires"
global_route -end_incremental -allow_congestion

set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
  }
}
utl::info FLW 77 "eco: $wired nets keep their wires"

eco_dont_use_check $::env(DONT_USE_CELLS) $eco_dont_use_before

# The detailed route runs in eco_route.tcl on the database that eco_hold.py makes of this
# one, in which every net that keeps its wires is held as a special net.
port_net_names_check
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
write_def $::env(RESULTS_DIR)/5_4_eco_edit.def
