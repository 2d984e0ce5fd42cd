foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_db $::env(MEASURE_DB)

# physical-only cells carry no signal and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Both flows estimate clock wires on M5, where their trees route, and not at the platform's
# 51 ohm/um, which put the flat insertion of the tree stage near 880 ps.
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
write_verilog -remove_cells $physical $::env(MEASURE_NETLIST)
puts "wrote $::env(MEASURE_NETLIST) and $::env(MEASURE_SPEF) from $::env(MEASURE_DB)"
