include = "signoff/shadow_sampler_split_sram.limits.toml"
design = "split_sram/design.json"

[vars]
build = "build/split_sram"

[files]
synth = "$build/synth/shadow_sampler.v"
def = "$build/layout/final/6_final.def"
gds = "$build/layout/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shadow_sampler_split_sram_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shadow_sampler_split_sram_shift.sdc"]

# 1.0's macro is named only so that the [frozen] check can read its start, 1.0's final
# DEF, which places eight of them. The build places none.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/split_sram/src/tb/fakeram7_256x32_model.sv"]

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

# The split-SRAM build drops into release 1.0's slots, so its outline, pins and pin order are 1.0's.
[frozen]
start = "build/layout/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the split-SRAM build replaces the 1.0 block, or 1.2, in the same slots of the top level, which swaps the abstract and changes nothing else"

# Banks of the split-SRAM build: each fault changes one half's connections in
# split_sram/rtl.patch, and the miss run with the gate checks bound in must fail on it.
# Sign-off's own bench runs leave those checks out, so each entry runs them itself.

# The high macro's address bit 0 stuck at 0.
[[fault]]
patch = "tests/faults/split_sram_high_address_stuck.patch"
build = "make split-sram-src"
command = "make split-sram-gate-check"
says = "BENCH FAIL"

# The high macro's chip enable tied low.
[[fault]]
patch = "tests/faults/split_sram_high_enable_lost.patch"
build = "make split-sram-src"
command = "make split-sram-gate-check"
says = "BENCH FAIL"

# The high macro clocked from clk, the low one behind the gate.
[[fault]]
patch = "tests/faults/split_sram_high_ungated.patch"
build = "make split-sram-src"
command = "make split-sram-gate-check"
says = "GATE CHECK FAIL"

# The high macro's write enable tied low, so fills reach the low macro alone.
[[fault]]
patch = "tests/faults/split_sram_high_write_lost.patch"
build = "make split-sram-src"
command = "make split-sram-gate-check"
says = "BENCH FAIL"

# The high macro written with write_data[31:0].
[[fault]]
patch = "tests/faults/split_sram_high_written_low.patch"
build = "make split-sram-src"
command = "make split-sram-gate-check"
says = "BENCH FAIL"

# The low macro clocked from clk, the high one behind the gate.
[[fault]]
patch = "tests/faults/split_sram_low_ungated.patch"
build = "make split-sram-src"
command = "make split-sram-gate-check"
says = "GATE CHECK FAIL"

# The low macro's write enable tied low, so fills reach the high macro alone.
[[fault]]
patch = "tests/faults/split_sram_low_write_lost.patch"
build = "make split-sram-src"
command = "make split-sram-gate-check"
says = "BENCH FAIL"

# The read halves crossed, the low macro onto read_data[63:32] and the high onto [31:0],
# with the writes straight.
[[fault]]
patch = "tests/faults/split_sram_read_swapped.patch"
build = "make split-sram-src"
command = "make split-sram-gate-check"
says = "BENCH FAIL"

# The write halves crossed, write_data[63:32] into the low macro and [31:0] into the high,
# with the reads straight.
[[fault]]
patch = "tests/faults/split_sram_write_swapped.patch"
build = "make split-sram-src"
command = "make split-sram-gate-check"
says = "BENCH FAIL"
