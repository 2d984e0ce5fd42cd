source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ENGINE_ABSTRACT_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# clk undriven in the views. The SDC's flow mode leaves scan_en and test_mode free; test
# mode is then held off, so that rst_n reaches only its synchronizer and not every flop
# through the test-mode bypass, while scan_en stays free, so that the views carry the arcs
# of scan_in and scan_out. Views written in the functional mode (scan_en held at 0) gated
# scan_out low and had no arc through either port, and the top's sign-off then found 24
# unconstrained scan_out ports and 48 scan paths that read as asynchronous (run
# top-signoff-1). The top holds scan_en by case analysis in each of its modes.
set ::env(ENGINE_ABSTRACT) 1
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(ENGINE_SDC_FILE)
set_case_analysis 0 [get_ports test_mode]
source $::env(LAYER_PARASITICS_FILE)

# A routed stage is read with this corner's extracted parasitics, and a stage with a tree
# with its clocks propagated, so that the views carry the port-to-sink latency.
if {[string index $stage 0] >= 5} {
  set spef $::env(RESULTS_DIR)/xhd_engine_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 961 "no parasitics $spef for $stage"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# write_timing_model adds any source latency to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xhd_engine_$corner -cell_name xhd_engine \
  $::env(RESULTS_DIR)/xhd_engine_$corner.lib

# input transition limit
# The model's input pins carry no transition limit, so the top's repair left wires of up to
# 300 um unbuffered into engine pins (1.15 ns at u_engine5's cmd_valid at SS), and the
# port's first cell then ran 156 ps slower than the model's fixed setup value allows for.
# Each input pin gets the kit's limit of 320 ps.
set model_file $::env(RESULTS_DIR)/xhd_engine_$corner.lib
set channel [open $model_file]
set model [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $model]} {
  utl::error FLW 964 "$model_file: time unit is not 1ps"
}
set inputs [regsub -all {(\n\s*)direction : input;} $model "\\1direction : input;\\1max_transition : 320;" model]
if {$inputs == 0} {
  utl::error FLW 965 "$model_file: no input pin found"
}
set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
utl::info FLW 966 "$inputs input pins limited to 320 ps"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/xhd_engine.lef
}
