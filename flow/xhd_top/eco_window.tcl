# A trial, not part of the build (run top-eco-window-1). The nets that eco_window.py lists
# in 5_4_eco_window.txt (every signal net with a routed shape in its window) lose their
# wires and get new global-route guides, and the database is written as the slew step writes
# it (5_4_eco_edit.odb and its DEF), so that eco_hold.py holds every other net and
# eco_route.tcl routes these in its passes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/5_4_eco_window.txt
set channel [open $list_file]
set names [split [string trim [read $channel]] \n]
close $channel
if {[llength $names] == 0} {
  utl::error FLW 110 "eco_window: $list_file lists no net"
}
remove_fillers
source $::env(XHD_ROOT)/flow/xhd_top/route_pre.tcl
global_route -start_incremental -allow_congestion
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 111 "eco_window: no net $name"
  }
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 112 "eco_window: net $name has no wire"
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
global_route -end_incremental -allow_congestion
utl::info FLW 113 "eco_window: $destroyed nets lose their wires"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
write_def $::env(RESULTS_DIR)/5_4_eco_edit.def
