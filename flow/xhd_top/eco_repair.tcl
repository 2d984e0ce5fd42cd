# Repair of the routed top on its extracted parasitics
#
# Reads the database and SPEF that eco_extract.tcl wrote in a session of its own and makes
# the edits below. Cells that are not new, moved or resized stay where they are, and only
# the nets that the edits touched lose their wires; eco_hold.py and eco_route.tcl then route
# those alone.
#
#   1. clock load cells that stand far from their leaf's driver are moved next to it
#   2. each scan_out port that its chain's last flop drives directly gets a buffer
#   (1 and 2 are the tree stage's own fixes, tree_fixes.tcl, which find none on its layouts)
#   3. repair_design on slew and capacitance, then repair_timing on setup and hold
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
source $::env(XHD_ROOT)/flow/xhd_top/tree_fixes.tcl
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

# 1. and 2. clock load cells far from their driver, and scan_out ports that a flop drives
# directly (tree_fixes.tcl): the tree stage mends both, so these find none on its layouts
tree_fixes_load_cells eco
tree_fixes_scan_out eco

# 3. repair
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

# wires to route again: every net whose pins, cells or places changed
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 72 "eco: $changed nets changed and lose their wires"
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
