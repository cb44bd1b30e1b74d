# Cascaded shadow-map sampler, split-SRAM derivative: release 1.2's function and power
# budget at 1.0 GHz in the 1.0 outline and pins, with each 256 x 64 depth bank held in two
# 256 x 32 SRAMs (fakeram7_256x32), sixteen macros in all
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                     # static drop per rail, SRAMs counted as below

# A 256 x 32 macro holds one half of each word of a 256 x 64 bank, so it is counted at half
# of the 3 mW of the 256 x 64 macro, on top of its own typical Liberty power: the sixteen
# macros count 24 mW, as the eight of 1.0 do
[power]
macro_mw = { fakeram7_256x32 = 1.5 }

[routing]
top_layer = "M7"                    # M1 to M7 for signals
top_supply_layer = "M9"             # M8 and M9 for the power grid

# Clocks by mode: the core clock and the ring clock are asynchronous
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# Port budgets by interface and mode
[[timing.port]]
name = ["frag_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fill_*", "miss_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput on the sustained workload, peak rate, and 1.1's latency without conflicts or misses
[[goal]]
figure = "bench_fragments_per_lane_cycle"
min = 0.8

[[goal]]
figure = "bench_peak_fragments_per_lane_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 14

# The 1.0 outline: 189.864 x 146.070 um
[[goal]]
figure = "die_area_um2"
min = 27733
max = 27734

# Power on the workload at the typical corner, SRAMs counted as above: the whole block,
# the registers, and the clock tree with its gates
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "sequential_power_mw"
max = 10.0

[[goal]]
figure = "clock_power_mw"
max = 5.0
