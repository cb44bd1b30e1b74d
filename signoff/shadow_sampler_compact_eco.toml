include = "signoff/shadow_sampler_compact.limits.toml"
design = "eco/outside/design.json"

[vars]
build = "build/compact_eco"

[files]
synth = "$build/synth/shadow_sampler.v"
def = "$build/layout/final/6_final.def"
gds = "$build/layout/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shadow_sampler_compact_eco_func.sdc"]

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
from = ["spare_c13_flop0"]
to = ["spare_c19_flop0"]
reason = "in the layout the outside control's staging and pending copies are these spare flops, outside the names of the entry below; the bit is staged, committed and applied with the rest of the configuration, so it is stable from a ring cycle before the request rises until the acknowledge drops, and the pending copy loads only in the cycle after the synchronized request rises (Shadow sampler specification, Commit and Crossing bounds)"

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

# Release 3.0's routed block, changed in metal below M6 only: the spare cells are rewired
# and the touched nets routed again on M2 to M5.
[frozen]
start = "build/compact/layout/final/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "the outside control is built from release 3.0's spare cells by a metal-only ECO, so the base layers and the masks from M6 up stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Faults of the release 3.1 control logic. Each patch changes one added line of
# eco/outside/rtl.patch, and the bench of the patched sources must fail. The runs named
# are those of eco/outside/design.json that fail in the sign-off simulator.

# The BLEND register ignores outside, so a fragment in no cascade always gets lit = 255.
# Fails the 4 runs with a release 3.1 test.
[[fault]]
patch = "tests/faults/outside_ignored.patch"
build = "make compact-eco-src"
fails = "bench"

# outside ORed into in_cascade as XOR, so under outside = 1 contained fragments get
# lit = 255. Fails the 4 runs with a release 3.1 test.
[[fault]]
patch = "tests/faults/outside_xor.patch"
build = "make compact-eco-src"
fails = "bench"

# Only lane 0's blend sees outside. Fails the 4 runs with a release 3.1 test.
[[fault]]
patch = "tests/faults/outside_lane_0_only.patch"
build = "make compact-eco-src"
fails = "bench"

# pending_control never loaded, so outside never takes effect. Fails the 4 runs with a
# release 3.1 test.
[[fault]]
patch = "tests/faults/outside_pending_not_loaded.patch"
build = "make compact-eco-src"
fails = "bench"

# pending_control loaded from cascade 0's compare bit. Fails 4 of 12 runs, directed
# among them.
[[fault]]
patch = "tests/faults/outside_pending_from_compare.patch"
build = "make compact-eco-src"
fails = "bench"

# active_control loaded from staging at apply, so a configuration staged while a copy
# waits is applied early. Fails core_reset and both_resets (their outside_reset and
# outside_flip parts).
[[fault]]
patch = "tests/faults/outside_active_from_staging.patch"
build = "make compact-eco-src"
fails = "bench"

# active_control loaded at the copy instead of at apply, so fragments taken before
# frag_ready falls are blended under the new value. Fails core_reset, both_resets and
# random (their release 3.1 parts).
[[fault]]
patch = "tests/faults/outside_active_at_load.patch"
build = "make compact-eco-src"
fails = "bench"

# active_control kept through a core reset, so fragments in no cascade get 0 before the
# recommit. Fails core_reset and random (their outside_reset and outside_random parts).
[[fault]]
patch = "tests/faults/outside_active_reset_lost.patch"
build = "make compact-eco-src"
fails = "bench"

# active_control reset to 1. Fails 5 of 12 runs, ring_reset (its compare_reset part)
# among them.
[[fault]]
patch = "tests/faults/outside_active_reset_one.patch"
build = "make compact-eco-src"
fails = "bench"

# staging_control kept through a ring reset, so the recommit without 0x81 keeps
# outside = 1. Fails core_reset only (its outside_reset part).
[[fault]]
patch = "tests/faults/outside_staging_reset_lost.patch"
build = "make compact-eco-src"
fails = "bench"

# staging_control reset to 1. Fails 4 of 12 runs, directed and conflict among them.
[[fault]]
patch = "tests/faults/outside_staging_reset_one.patch"
build = "make compact-eco-src"
fails = "bench"

# staging_control reset from the undelayed ring enable, two ring edges before the rest
# of staging, so a commit that a ring reset cuts is copied with outside = 0. Fails
# core_reset only (its outside_reset part).
[[fault]]
patch = "tests/faults/outside_reset_undelayed.patch"
build = "make compact-eco-src"
fails = "bench"

# outside taken from bit 7 of the control byte. Fails the 4 runs with a release 3.1 test.
[[fault]]
patch = "tests/faults/outside_bit_7.patch"
build = "make compact-eco-src"
fails = "bench"

# Any set bit of the control byte, reserved ones included, sets outside. Fails miss,
# both_resets and random (their release 3.1 parts).
[[fault]]
patch = "tests/faults/outside_reserved_taken.patch"
build = "make compact-eco-src"
fails = "bench"

# Control decoded without address bit 7, so writes to 0x01 set it. Fails 5 of 12 runs,
# directed among them.
[[fault]]
patch = "tests/faults/outside_address_7_ignored.patch"
build = "make compact-eco-src"
fails = "bench"

# Control decoded without address bit 0, so the data byte of every commit sets it. Fails
# 6 of 12 runs, directed and conflict among them.
[[fault]]
patch = "tests/faults/outside_commit_taken.patch"
build = "make compact-eco-src"
fails = "bench"

# Every odd address from 0x81 to 0xFF writes control. Fails 5 of 12 runs, directed (the
# pairs to 0x9D to 0xFD of its direction part) among them.
[[fault]]
patch = "tests/faults/outside_odd_aliases.patch"
build = "make compact-eco-src"
fails = "bench"

# Writes to 0x82 and 0x83 also reach control. Fails the 4 runs with a release 3.1 test,
# through the pairs that the master sends beside 0x81 after each full write.
[[fault]]
patch = "tests/faults/outside_write_0x82.patch"
build = "make compact-eco-src"
fails = "bench"
