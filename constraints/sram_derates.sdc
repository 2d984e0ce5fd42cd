# SRAM margin of both levels
#
# fakeram_256x128 and fakeram7_256x32 come with one typical view (0.7 V, 25 C), which the
# flow loads at the slow and the fast corner alike. Their arcs are therefore derated twice
# as far as the kit's own cells (0.90 early, 1.10 late). That is the least that sign-off
# asks of an instance with a typical view only, not a scaling of the SRAM to SS or FF: the
# kit's own cells slow by about 1.45 from TT to SS (DFFHQNx1 clock to output 46.9, 68.9
# and 33.8 ps at TT, SS and FF), so every slack through an SRAM arc is an estimate.
#
# The engine reads this file with its SRAMs loaded. The top reads it too, so that flat
# timing across both levels gives the SRAMs the engine's margin; with the engines as
# timing views nothing here matches, and nothing is set.
set sram_derate_early 0.90
set sram_derate_late 1.10

foreach sram_cell {fakeram_256x128 fakeram7_256x32} {
  set sram_lib_cells [get_lib_cells -quiet */$sram_cell]
  if {[llength $sram_lib_cells] > 0} {
    set_timing_derate -early $sram_derate_early -cell_delay $sram_lib_cells
    set_timing_derate -late $sram_derate_late -cell_delay $sram_lib_cells
  }
}
