kind = "block"
kit = "asap7"
cells = 48000                  # ceiling at twice the planned 24,000

[timing]

# core clock, 900 MHz and 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# engine share of the 2% drop per rail
[limits]
ir_drop_pct = 0.4

# partitions stay on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at full activity
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram7_256x32 = 2.0 }

# sustained throughput at the frozen copy width of 8 bytes (2.5 at a width of 16)
[[goal]]
figure = "bench_engine_bytes_per_cycle"
min = 2.0

# outline at 52% utilization: about 28,100 um2 of cells, taps and macros at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 55000
