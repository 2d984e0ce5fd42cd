# parasitics of each corner
# The final report reads the extracted SPEF once, for one corner only.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# no internal net carries a port's name
source $::env(XHD_ROOT)/flow/scripts/port_net_names.tcl
port_net_names_check

# reports
source $::env(XHD_ROOT)/flow/scripts/top_clock_report.tcl
source $::env(XHD_ROOT)/flow/scripts/top_paths.tcl
top_clock_report $::env(REPORTS_DIR)/6_clock.txt [top_engine_latency $::env(ENGINE_LATENCY_FILE)]
top_timing_summary $::env(REPORTS_DIR)/6_final_timing.txt
top_paths_report $::env(REPORTS_DIR)/6_worst_paths.txt
top_paths_report $::env(REPORTS_DIR)/6_worst_hold.txt 400 fast min
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_worst_paths_full.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_worst_hold_full.txt
