# Cascaded shadow-map sampler, three-lane derivative: release 1.2's function and clock
# gating at three fragment lanes, 1.0 GHz, in its own 1.3 to 1 outline at 46% starting
# utilization, within the premium GPU's power budget of 65 mW per sampler on the workload
kind = "block"
kit = "asap7"
cells = 140000                      # ceiling: twice the planned 70,000 placed cells at three lanes

[limits]
ir_drop_pct = 2                     # static drop per rail, each SRAM counted at 3 mW

[power]                             # 3 mW on top of the SRAM's own typical Liberty power
macro_mw = { fakeram_256x64 = 3.0 }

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

# Throughput per lane on the sustained workload, peak rate, and latency without conflicts or misses
[[goal]]
figure = "bench_fragments_per_lane_cycle"
min = 0.8

[[goal]]
figure = "bench_peak_fragments_per_lane_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 18

# The outline at 46% of the core: three-lane synthesis of 8,974 um2 of standard cells and
# 5,504 um2 of SRAMs, 1.3 to 1, with 1.0's 2.16 um pin margin, about 206.6 x 159.9 um
[[goal]]
figure = "die_area_um2"
max = 33100

# Power on the workload at the typical corner, SRAMs counted as above: the whole block,
# the registers, and the clock tree with its gates
[[goal]]
figure = "power_mw"
max = 65.0

[[goal]]
figure = "sequential_power_mw"
max = 13.0

[[goal]]
figure = "clock_power_mw"
max = 6.5
