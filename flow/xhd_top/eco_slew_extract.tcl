# Extraction of the routed top after the repeaters of eco_slew.tcl, for eco_swap.tcl
#
# Reads the database that the last routing pass of eco_route.tcl wrote and writes the SPEF
# that the swaps read. Nothing is written to the database here, since extract_parasitics
# drops the router's patches from the database in memory (see eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(XHD_ROOT)/flow/scripts/top_paths.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
}
top_timing_summary $::env(REPORTS_DIR)/5_eco_slew_after.txt
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_eco_slew_after_drv.txt
