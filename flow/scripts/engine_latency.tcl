source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ENGINE_LATENCY_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# The latency counts from the clk pin itself, as in the views, so clk has no driving cell.
set ::env(ENGINE_ABSTRACT) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# A routed stage is timed only with its extracted parasitics.
set spef $::env(RESULTS_DIR)/xhd_engine_$corner.spef
if {[string index $stage 0] >= 5} {
  if {![file exists $spef]} {
    utl::error FLW 951 "no parasitics $spef for $stage"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# arrival of each clock pin, midway between early and late
proc mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    utl::error FLW 952 "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2e3}]
}

set flops {}
set memories {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    lappend memories [mean_arrival $pin]
  } else {
    lappend flops [mean_arrival $pin]
  }
}
if {![llength $flops] || [llength $memories] != 19} {
  utl::error FLW 953 "[llength $flops] flop and [llength $memories] SRAM clock pins found"
}
set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
set figures [format "%s %.3f flops %.3f %.3f srams %.3f %.3f" $corner $mean \
  [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
  [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
utl::info FLW 954 "$stage, $parasitics: $figures"

# One file a corner, so that the corners can run side by side. The make recipe joins
# them into the latency file (slow and fast) and the clock range file (every corner).
set channel [open $::env(RESULTS_DIR)/xhd_engine_latency_$corner.txt w]
puts $channel [format "%s %.3f" $corner $mean]
close $channel
set channel [open $::env(RESULTS_DIR)/xhd_engine_clock_range_$corner.txt w]
puts $channel $figures
close $channel
