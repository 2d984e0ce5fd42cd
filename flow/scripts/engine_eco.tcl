source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# timing on the routed parasitics, scan enable free
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# scan_out ports
# The RTL ties scan_out low, but a chain's last flop also serves the function, so outside
# shift the port would follow that flop, unknown until it is first loaded. Each port is
# gated by scan_en and driven through a buffer of its own next to the pin.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_en_net [[$block findBTerm scan_en] getNet]
for {set index 0} {$index < 4} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {[$block findInst scan_out_buffer$index] ne "NULL"} {
    continue
  }
  set net [$port getNet]
  # The chain's net may carry the port's name, and the netlist writer would then join
  # it to the port again.
  if {[$net getName] eq [$port getName]} {
    $net rename scan_out_chain$index
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate$index]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$index]
  set gated_net [odb::dbNet_create $block scan_out_gated$index]
  set port_net [odb::dbNet_create $block scan_out_port$index]
  $port disconnect
  $port connect $port_net
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  foreach inst [list $gate $buffer] depth {4 2} {
    $inst setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu $depth]}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 980 "scan_out\[$index\] gated and buffered"
}

# hold and setup repair, old cells held in place
# The margin is smaller than the flow's, because every new cell beside a routed one can
# leave that cell's pins without an access point (DRT-1231).
set ::env(HOLD_SLACK_MARGIN) $::env(ENGINE_ECO_HOLD_MARGIN)
repair_timing_helper
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
# New cells keep a site free on each side, because a cell abutting a routed one can leave
# that cell's pins without an access point (DRT-1231).
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts [$inst getName]
  }
}
set_placement_padding -instances $new_insts -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets of new, moved or resized cells are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [$inst getLocation]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Every other signal net is routed again from its guide too. With only the touched nets
# and the neighbours of earlier failing pins rerouted, detailed routing stopped in a later
# iteration with DRT-1231 on a pin of an untouched net, a different one in each try.
# Clock nets keep their wires, so the tree stays as built.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    dict set touched [$net getName] $net
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 981 "[dict size $touched] nets routed again"
global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
