# Cascaded shadow-map sampler, 1.2 GHz grade: release 1.1's function, cycle for cycle,
# in the 1.0 outline and pins
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                     # static drop per rail, each SRAM counted as below

[power]                             # 3 mW per SRAM at 1.0 GHz, scaled with the clock to 1.2 GHz
macro_mw = { fakeram_256x64 = 3.6 }

[routing]
top_layer = "M7"                    # M1 to M7 for signals
top_supply_layer = "M9"             # M8 and M9 for the power grid

# Clocks by mode: the core clock at 1.2 GHz, the ring clock and shift as in 1.0
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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

# Port budgets by interface and mode: the top level keeps 1.0's shares of the core period
[[timing.port]]
name = ["frag_*", "res_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["fill_*", "miss_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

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

# Throughput on the sustained workload and peak rate as in 1.0; latency exactly 1.1's
# 14 cycles, so that the grade drops into the top level unchanged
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
