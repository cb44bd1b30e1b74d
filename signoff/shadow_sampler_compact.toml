include = "signoff/shadow_sampler_compact.limits.toml"
design = "compact/design.json"

[vars]
build = "build/compact"

[files]
synth = "$build/synth/shadow_sampler.v"
def = "$build/layout/final/6_final.def"
gds = "$build/layout/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shadow_sampler_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shadow_sampler_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after the first placement and ordered by clock-tree leaf after the tree is built"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request", "u_commit.commit_acknowledge"]
reason = "commit request and acknowledge, single bits through two-flop synchronizers (Shadow sampler specification, Crossing bounds)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_stage0", "u_core_reset.u_stage1"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer (Shadow sampler specification, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_stage0", "u_ring_reset.u_stage1"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer (Shadow sampler specification, Clocks, resets and modes)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staging"]
to = ["u_commit.pending"]
reason = "staging is stable from a ring cycle before the request rises until the acknowledge drops, and pending loads only in the cycle after the synchronized request rises (Shadow sampler specification, Commit and Crossing bounds)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staging_compare"]
to = ["u_commit.pending_compare"]
reason = "the compare bits are staged, committed and applied with the rest of the configuration, so they are stable from a ring cycle before the request rises until the acknowledge drops, and pending_compare loads only in the cycle after the synchronized request rises (Shadow sampler specification, Commit and Crossing bounds)"

[[allow]]
what = "constant_output"
names = ["miss_data[18]", "miss_data[19]", "miss_data[20]", "miss_data[21]", "miss_data[22]", "miss_data[23]", "miss_data[24]", "miss_data[25]", "miss_data[26]", "miss_data[27]", "miss_data[28]", "miss_data[29]", "miss_data[30]", "miss_data[31]"]
reason = "the miss request format holds bits 31 to 18 at zero (Shadow sampler interface, Words)"

[power]
workload = "test=workload"

# The derivative takes 1.0's ports on the same edges in the same order, so that the top
# level's bus plan carries over to the smaller outline.
[frozen]
start = "build/layout/final/6_final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative serves a smaller GPU whose top level keeps 1.0's bus plan, with the pins at new positions along the shorter edges"
