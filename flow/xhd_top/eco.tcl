source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unfixed.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(XHD_ROOT)/flow/scripts/top_paths.tcl

# Internal nets that kept a port's name (after the scan stitching at the tree) are renamed
# before anything is written, so that the netlist keeps each port's single driver. The
# database is written before extraction, since extract_parasitics drops the router's
# patches: written after it, the top of run top-route-6 lost them all, and sign-off's
# routing check counted 26,332 violations, 23,824 of them minimum area.
source $::env(XHD_ROOT)/flow/scripts/port_net_names.tcl
port_net_names_repair
port_net_names_check
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# extracted parasitics of each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
}
top_timing_summary $::env(REPORTS_DIR)/5_eco_before.txt
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
utl::info FLW 71 [format "eco: worst setup %.1f ps, worst hold %.1f ps before repair" \
  [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $hold_worst]]

# The routed database is kept as it is, but for the renamed nets, when nothing fails.
if {$setup_worst >= 0 && $hold_worst >= 0} {
  exit
}

# Repair is off unless TOP_ECO_REPAIR is 1. On the top its detailed_route below did not
# keep the routed wires: track assignment took every net again, and the first iteration
# counted 408,748 violations at 10% after six minutes (run top-route-6, whose database had
# also lost the router's patches by extraction), where the top's whole detailed routing
# takes over two hours. The misses stand as the stage found them.
if {![env_var_exists_and_non_empty TOP_ECO_REPAIR] || !$::env(TOP_ECO_REPAIR)} {
  utl::warn FLW 73 [format "eco: repair off, worst setup %.1f ps and worst hold %.1f ps left" \
    [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $hold_worst]]
  exit
}
# From here the router's patches are gone (see above), and the detailed route below has to
# make them again.

# repair on the extracted parasitics
# Cells that are not touched stay locked, so that only new and resized cells move. Every
# net whose pins or cells changed loses its wires and is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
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
global_route -start_incremental
repair_timing_helper
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 72 "eco: $changed nets rerouted"
global_route -end_incremental

# routing and fill
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# timing after repair
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
top_timing_summary $::env(REPORTS_DIR)/5_eco_after.txt
