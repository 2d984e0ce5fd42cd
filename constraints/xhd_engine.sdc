source /opt/signoff/sdc.tcl

# The flow reads this file with no mode set. It then times the func period and leaves
# scan_en and test_mode free, so that repair also sees the shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
if {$mode eq "func"} {
  # scan disabled in functional operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # shift holds scan enable and test mode high
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM margin, the same file at both levels
# The flow reads a copy of this file from its results, so it names the folder.
if {[info exists ::env(XHD_CONSTRAINTS_DIR)]} {
  source [file join $::env(XHD_CONSTRAINTS_DIR) sram_derates.sdc]
} else {
  source [file join [file dirname [info script]] sram_derates.sdc]
}

# drivers and loads
# The abstract views are written with clk undriven, because write_timing_model would
# count the driver into every arc of the model.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(ENGINE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Each port is registered next to its pin, so one budget serves every placement. The
# top gets 650 ps of each cycle for its own flop, route and repeaters to or from the
# farthest engine, and the engine keeps 461 ps for its port buffer and flop.
set clk_outside [at_mean_arrival clk]

# job command
set cmd_inputs [get_ports {cmd_valid cmd_tag[*] cmd_size[*] cmd_frames[*]}]
set_input_delay {*}$clk_outside -max 650 $cmd_inputs
set_input_delay {*}$clk_outside -min 20 $cmd_inputs
set_output_delay {*}$clk_outside -max 650 [get_ports cmd_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports cmd_ready]

# input stream
set in_inputs [get_ports {in_valid in_data[*] in_count[*] in_last}]
set_input_delay {*}$clk_outside -max 650 $in_inputs
set_input_delay {*}$clk_outside -min 20 $in_inputs
set_output_delay {*}$clk_outside -max 650 [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]

# output stream
set out_outputs [get_ports {out_valid out_data[*] out_count[*] out_tag[*] out_last out_status[*]}]
set_input_delay {*}$clk_outside -max 650 [get_ports out_ready]
set_input_delay {*}$clk_outside -min 20 [get_ports out_ready]
set_output_delay {*}$clk_outside -max 650 $out_outputs
set_output_delay {*}$clk_outside -min 0 $out_outputs

# scan and test controls
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_outside -max 650 $test_inputs
set_input_delay {*}$clk_outside -min 20 $test_inputs
set_output_delay {*}$clk_outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# scan_en and test_mode change only between shift cycles, 10 ns apart, and sign-off holds
# them by case analysis. The flow, which leaves them free, gives their paths the shift
# period for setup and keeps the hold check on the launching edge.
if {$mode eq "flow"} {
  set_multicycle_path 9 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 8 -hold -from [get_ports {scan_en test_mode}]
}

# reset
# rst_n is asserted asynchronously. Its paths to the reset synchronizer and, in test mode,
# around it are bounded by one clk period instead of a budget and a hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
