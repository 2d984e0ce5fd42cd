source $::env(XHD_ROOT)/flow/scripts/port_net_names.tcl
source $::env(XHD_ROOT)/flow/xhd_top/tree_fixes.tcl

# arrivals evened out, after the stray tree buffers and their load cells moved
source $::env(XHD_ROOT)/flow/xhd_top/clock_balance.tcl

# scan chains again, one clock leaf at a time, and a buffer at each scan_out port that a
# chain's last flop now drives directly
source $::env(XHD_ROOT)/flow/scripts/top_scan_chains.tcl
top_scan_chains 1
tree_fixes_scan_out cts

# constraints against the tree
# Port delays count from the mean arrival at the top's registers once the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
# The flow's cap of 20% of the instances as new buffers stopped hold repair (RSZ-0060).
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
source $::env(XHD_ROOT)/flow/scripts/top_paths.tcl
top_clock_report $::env(REPORTS_DIR)/4_clock.txt $latency
top_timing_summary $::env(REPORTS_DIR)/4_cts_timing.txt
top_paths_report $::env(REPORTS_DIR)/4_worst_paths.txt
top_paths_report $::env(REPORTS_DIR)/4_worst_hold.txt 400 fast min
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/4_worst_paths_full.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/4_worst_hold_full.txt
