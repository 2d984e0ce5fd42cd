kind = "block"
kit = "asap7"
cells = 28000                  # ceiling at twice the planned 14,000 of the top's own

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

# fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# 256-bit input stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# 256-bit output stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite slave port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# top share of the 2% drop per rail
[limits]
ir_drop_pct = 1.6

# signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput at the frozen copy width of 8 bytes, all six and the slowest engine
# (15 and 2.5 at a width of 16)
[[goal]]
figure = "bench_bytes_per_cycle"
min = 12.0

[[goal]]
figure = "bench_engine_bytes_per_cycle"
min = 2.0

# bounding box of the L: six partitions at their 52% outline, 10 um channels and the strips
[[goal]]
figure = "die_area_um2"
max = 710000
