# setup repair before the tree
# The stock flow repairs timing only after the clock tree. The top's long strip routes
# are repaired here already, then legalized again.
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# supplies of the cells that placement added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
source $::env(XHD_ROOT)/flow/scripts/top_paths.tcl
top_paths_report $::env(REPORTS_DIR)/3_worst_paths.txt
set summary [open $::env(REPORTS_DIR)/3_placed_timing.txt w]
foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
  puts $summary [format "%s setup: worst %.1f ps, total %.1f ps over %d endpoints" \
    $corner $worst $total [llength $ends]]
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/3_worst_paths_full.txt

# picture
source $::env(XHD_ROOT)/flow/scripts/top_picture.tcl
top_picture $::env(REPORTS_DIR)/3_placed.png
