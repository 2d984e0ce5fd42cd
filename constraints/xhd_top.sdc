source /opt/signoff/sdc.tcl

# The flow reads this file with no mode set. It then times func periods and leaves
# scan_en and test_mode free, so that repair also fixes hold on the shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 1111
  set hclk_period 2500
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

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

# engine clock pins before the tree
# Engine views written after the engine's own tree contain its port-to-sink latency in
# every arc. Until the top's tree brings each engine pin forward by that latency, ideal
# clocks would count it twice, so it is taken off the pins here. Views written before
# the engine's tree contain none (ENGINE_CLOCK_LATENCY 0).
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set engine_latency 0
  if {[info exists ::env(ENGINE_CLOCK_LATENCY)]} {
    set engine_latency $::env(ENGINE_CLOCK_LATENCY)
  }
  if {$engine_latency != 0} {
    set_clock_latency -[expr {abs($engine_latency)}] [get_pins u_engine*/clk]
  }
}

# input stream, clk
set clk_outside [at_mean_arrival clk]
set in_inputs [get_ports {in_valid in_data[*] in_tag[*] in_count[*] in_last}]
set in_outputs [get_ports {in_ready in_room[*]}]
set_input_delay {*}$clk_outside -max 450 $in_inputs
set_input_delay {*}$clk_outside -min 0 $in_inputs
set_output_delay {*}$clk_outside -max 450 $in_outputs
set_output_delay {*}$clk_outside -min 0 $in_outputs

# output stream, clk
set out_inputs [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*] out_tag[*] out_count[*] out_last out_error}]
set_input_delay {*}$clk_outside -max 450 $out_inputs
set_input_delay {*}$clk_outside -min 0 $out_inputs
set_output_delay {*}$clk_outside -max 450 $out_outputs
set_output_delay {*}$clk_outside -min 0 $out_outputs

# ahb-lite slave and interrupt, hclk
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# resets
set_input_delay {*}$hclk_outside -max 1250 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]
set_input_delay {*}$clk_outside -max 0 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# rst_n is asserted asynchronously. Its paths to the core reset synchronizer and, in test
# mode, around it are bounded by one clk period instead of a hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn also resets the core domain through the same synchronizer. That path leaves
# after the port's own 1,250 ps budget and is bounded by one hclk period instead of a
# hold check.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# crossings between clk and hclk
# Every crossing goes through a two-flop synchronizer or a Gray-coded queue pointer, and
# queue entries are read only after their pointer has crossed. Each path is bounded by
# one clk period so that pointer bits arrive within a capture cycle, with no hold check
# since the clocks have no phase relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# test controls
set_input_delay {*}$clk_outside -max 450 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]

# scan_en and test_mode change only between shift cycles, 10 ns apart, and sign-off holds
# them by case analysis. The flow, which leaves them free, gives their paths the shift
# period for setup and keeps the hold check on the launching edge.
if {$mode eq "flow"} {
  set_multicycle_path 9 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 8 -hold -from [get_ports {scan_en test_mode}]
  # The clk to hclk bound below would otherwise hold them to one clk period, counted from
  # the mean clk arrival, on their way to the hclk registers.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
}

# scan ports
# Chains 24 to 26 of the top are clocked by clk and chain 27 by hclk. Chains 0 to 23 are
# the engines' own.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 2000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 2000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$hclk_outside -max 2000 [get_ports {scan_in[27]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$hclk_outside -max 2000 [get_ports {scan_out[27]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[27]}]

# Outside shift the scan ports carry no data (scan_en is low), so their 2,000 ps shift
# budget is not held against the functional periods. Their hold checks stay.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
