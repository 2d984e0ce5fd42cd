source [file join [file dirname [info script]] session.tcl]
set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_SESSION_DIR)
set engines {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5}
file mkdir $out
need_inputs {MEASURE_TOP_NETLIST MEASURE_ENGINE_VIEW MEASURE_TOP_SPEF MEASURE_SDC}

# kit libraries, the engine's timing view for this corner and the top's netlist
suppress_msg 1212
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MEASURE_ENGINE_VIEW)
read_verilog $::env(MEASURE_TOP_NETLIST)
if {![link_design xhd_top]} {
  fail "xhd_top did not link"
}
foreach engine $engines {
  set inst [get_cells -quiet $engine]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne "xhd_engine"
      || [get_property $inst is_hierarchical] != 0} {
    fail "$engine is not an instance of the engine's timing view"
  }
}

read_parasitics $::env(MEASURE_TOP_SPEF)
check_annotation

# Views written after the engine's tree carry its latency in every arc, and the top's own
# tree brings each engine pin forward by it, so only a built tree is compared.
if {[clock_loads clk] > 64} {
  fail "the top has no clock tree ([clock_loads clk] loads on the clk port net)"
}
unset -nocomplain ::env(ENGINE_CLOCK_LATENCY)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

write_engine_pins $out/pins.tsv $engines
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -through [get_pins u_engine*/*] -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${check}_crossing.rpt
}
puts "MEASURE DONE view $corner"
