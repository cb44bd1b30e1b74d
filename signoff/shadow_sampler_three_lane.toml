include = "signoff/shadow_sampler_three_lane.limits.toml"
design = "three_lane/design.json"

[vars]
build = "build/three_lane"

[files]
synth = "$build/synth/shadow_sampler.v"
def = "$build/layout/final/6_final.def"
gds = "$build/layout/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shadow_sampler_three_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shadow_sampler_three_lane_shift.sdc"]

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

# Clock gates of release 1.2 at three lanes: each fault changes one enable or clock of
# low_power/rtl.patch, and the miss run with the gate checks bound in must fail on it.
# Sign-off's own bench runs leave those checks out, so each entry runs them itself.

# The active copy's gate held open.
[[fault]]
patch = "tests/faults/low_power_active_open.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The active copy's gate without the core reset term.
[[fault]]
patch = "tests/faults/low_power_active_reset_lost.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The active copy's gate held shut.
[[fault]]
patch = "tests/faults/low_power_active_shut.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The held words' gates held open.
[[fault]]
patch = "tests/faults/low_power_held_open.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The held words' gates held shut.
[[fault]]
patch = "tests/faults/low_power_held_shut.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The SRAM macros' gates open for a fill write only, never for a read.
[[fault]]
patch = "tests/faults/low_power_macro_fill_only.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The SRAM macros' gates held open.
[[fault]]
patch = "tests/faults/low_power_macro_open.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The SRAM macros' gates open for a read only, never for a fill write.
[[fault]]
patch = "tests/faults/low_power_macro_read_only.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The SRAM macros' gates held shut.
[[fault]]
patch = "tests/faults/low_power_macro_shut.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The SRAM macros clocked from clk, their gates' outputs left unused.
[[fault]]
patch = "tests/faults/low_power_macro_ungated.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The pending copy's gate held open.
[[fault]]
patch = "tests/faults/low_power_pending_open.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The pending copy's gate without the core reset term.
[[fault]]
patch = "tests/faults/low_power_pending_reset_lost.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The pending copy's gate held shut.
[[fault]]
patch = "tests/faults/low_power_pending_shut.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The miss request registers' gate held open.
[[fault]]
patch = "tests/faults/low_power_request_open.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The miss request registers' gate held shut.
[[fault]]
patch = "tests/faults/low_power_request_shut.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The ring node's staging gate held open.
[[fault]]
patch = "tests/faults/low_power_staging_open.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The ring node's staging gate without the node's reset term.
[[fault]]
patch = "tests/faults/low_power_staging_reset_lost.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"

# The ring node's staging gate held shut.
[[fault]]
patch = "tests/faults/low_power_staging_shut.patch"
build = "make three-lane-src"
command = "make three-lane-gate-check"
says = "GATE CHECK FAIL"
