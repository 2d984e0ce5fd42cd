source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ENGINE_TIMING_STAGE).odb
read_sdc $::env(ENGINE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unit of a pin, the first level of its instance path
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} {
    return $unit
  }
  return xhd_engine
}

# cells on the data path, launch flop excluded
proc logic_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  if {[string first / [get_full_name [get_property $path_end startpoint]]] >= 0} {
    incr depth -1
  }
  return $depth
}

set output [open $::env(ENGINE_TIMING_REPORT) w]
puts $output [format "worst setup slack %.1f ps, total negative slack %.1f ps (slow and fast corners)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $output [format "worst hold slack %.1f ps (slow and fast corners)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts $output "$failing setup endpoints below zero"
puts $output ""

# worst path into each unit
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set seen {}
puts $output [format "%-20s %8s %6s  %-60s %s" "end unit" "slack" "depth" "startpoint" "endpoint"]
foreach path_end $paths {
  set end_pin [get_property $path_end endpoint]
  set unit [unit_of $end_pin]
  if {[dict exists $seen $unit]} {
    continue
  }
  dict set seen $unit 1
  set start_pin [get_property $path_end startpoint]
  puts $output [format "%-20s %8.1f %6d  %-60s %s" $unit [get_property $path_end slack] \
    [logic_depth $path_end] [get_full_name $start_pin] [get_full_name $end_pin]]
}
puts $output ""

# the 30 worst endpoints
puts $output [format "%8s %6s  %-20s %-20s %-60s %s" "slack" "depth" "start unit" "end unit" "startpoint" "endpoint"]
foreach path_end [lrange $paths 0 29] {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  puts $output [format "%8.1f %6d  %-20s %-20s %-60s %s" [get_property $path_end slack] [logic_depth $path_end] \
    [unit_of $start_pin] [unit_of $end_pin] [get_full_name $start_pin] [get_full_name $end_pin]]
}
close $output

report_checks -path_delay max -path_group clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(ENGINE_TIMING_REPORT).paths
