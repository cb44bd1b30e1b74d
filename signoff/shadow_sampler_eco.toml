include = "signoff/shadow_sampler.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/shadow_sampler.v"
def = "build/eco/layout/final/6_final.def"
gds = "build/eco/layout/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shadow_sampler_func.sdc"]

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

# Release 1.0's routed block, changed only by the cones of the new compare direction
[frozen]
start = "build/layout/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the patch adds the compare registers, which are new sinks of the clock tree, and removes the gates of the old lit cones that no longer drive anything once the new cones read the release's own nets; its other new cells (eco_*) change no cell of the start, and filler cells are not compared"
# begin except: written by scripts/eco_except.py from the ECO run's new registers and swept gates
except = [
  "g_lane[0].u_front.u_footprint_setup.fp_compare[0]$_DFF_P_",
  "g_lane[0].u_front.u_footprint_setup.fp_compare[1]$_DFF_P_",
  "g_lane[1].u_front.u_footprint_setup.fp_compare[0]$_DFF_P_",
  "g_lane[1].u_front.u_footprint_setup.fp_compare[1]$_DFF_P_",
  "u_back.g_lane[0].u_crossbar.rd_compare[0]$_DFF_P_",
  "u_back.g_lane[0].u_crossbar.rd_compare[1]$_DFF_P_",
  "u_back.g_lane[0].u_crossbar.rdq_compare[0]$_DFF_P_",
  "u_back.g_lane[0].u_crossbar.rdq_compare[1]$_DFF_P_",
  "u_back.g_lane[0].u_crossbar.xbar_compare[0]$_DFF_P_",
  "u_back.g_lane[0].u_crossbar.xbar_compare[1]$_DFF_P_",
  "u_back.g_lane[1].u_crossbar.rd_compare[0]$_DFF_P_",
  "u_back.g_lane[1].u_crossbar.rd_compare[1]$_DFF_P_",
  "u_back.g_lane[1].u_crossbar.rdq_compare[0]$_DFF_P_",
  "u_back.g_lane[1].u_crossbar.rdq_compare[1]$_DFF_P_",
  "u_back.g_lane[1].u_crossbar.xbar_compare[0]$_DFF_P_",
  "u_back.g_lane[1].u_crossbar.xbar_compare[1]$_DFF_P_",
  "u_back.g_tag[0].u_lookup.compare[0]$_DFF_P_", "u_back.g_tag[0].u_lookup.compare[1]$_DFF_P_",
  "u_back.g_tag[1].u_lookup.compare[0]$_DFF_P_", "u_back.g_tag[1].u_lookup.compare[1]$_DFF_P_",
  "u_back.u_scheduler.g_lane[0].entry_compare[0]$_DFF_P_",
  "u_back.u_scheduler.g_lane[0].entry_compare[1]$_DFF_P_",
  "u_back.u_scheduler.g_lane[1].entry_compare[0]$_DFF_P_",
  "u_back.u_scheduler.g_lane[1].entry_compare[1]$_DFF_P_",
  "u_commit.active_compare[0]$_SDFFE_PP0P_", "u_commit.active_compare[1]$_SDFFE_PP0P_",
  "u_commit.active_compare[2]$_SDFFE_PP0P_", "u_commit.active_compare[3]$_SDFFE_PP0P_",
  "u_commit.pending_compare[0]$_SDFFE_PP0P_", "u_commit.pending_compare[1]$_SDFFE_PP0P_",
  "u_commit.pending_compare[2]$_SDFFE_PP0P_", "u_commit.pending_compare[3]$_SDFFE_PP0P_",
  "u_ring_node.staging_compare[0]$_DFFE_PP_", "u_ring_node.staging_compare[1]$_DFFE_PP_",
  "u_ring_node.staging_compare[2]$_DFFE_PP_", "u_ring_node.staging_compare[3]$_DFFE_PP_",
  "_65442_", "_65457_", "_65472_", "_65494_", "_65495_", "_65496_", "_65497_", "_65498_",
  "_65499_", "_65507_", "_65515_", "_65516_", "_65524_", "_65532_", "_65533_", "_65541_",
  "_65542_", "_65550_", "_65551_", "_65552_", "_65565_", "_65572_", "_65579_", "_65588_",
  "_65589_", "_65590_", "_65591_", "_65592_", "_65593_", "_65594_", "_65598_", "_65602_",
  "_65603_", "_65607_", "_65611_", "_65612_", "_65616_", "_65617_", "_65618_", "_65619_",
  "_65620_", "_65625_", "_65628_", "_65631_", "_65635_", "_65636_", "_65637_", "_65638_",
  "_65639_", "_65640_", "_65642_", "_65644_", "_65645_", "_65647_", "_65649_", "_65650_",
  "_65652_", "_65653_", "_65654_", "_65655_", "_65656_", "_65661_", "_65664_", "_65667_",
  "_65671_", "_65672_", "_65673_", "_65674_", "_65675_", "_65676_", "_65678_", "_65680_",
  "_65681_", "_65683_", "_65685_", "_65686_", "_65688_", "_65689_", "_65690_", "_65691_",
  "_65692_", "_65731_", "_65746_", "_65761_", "_65782_", "_65783_", "_65784_", "_65785_",
  "_65786_", "_65787_", "_65788_", "_65796_", "_65804_", "_65805_", "_65813_", "_65821_",
  "_65822_", "_65823_", "_65824_", "_65825_", "_65826_", "_65839_", "_65849_", "_65856_",
  "_65863_", "_65872_", "_65873_", "_65874_", "_65875_", "_65876_", "_65877_", "_65878_",
  "_65882_", "_65883_", "_65884_", "_65885_", "_65886_", "_65890_", "_65891_", "_65892_",
  "_65896_", "_65899_", "_65902_", "_65906_", "_65907_", "_65908_", "_65909_", "_65910_",
  "_65911_", "_65913_", "_65915_", "_65916_", "_65918_", "_65920_", "_65921_", "_65923_",
  "_65924_", "_65926_", "_65927_", "_65928_", "_65932_", "_65935_", "_65939_", "_65942_",
  "_65945_", "_65949_", "_65950_", "_65951_", "_65952_", "_65953_", "_65954_", "_65956_",
  "_65957_", "_65958_", "_65959_", "_65960_", "_65961_", "_66140_", "_66155_", "_66170_",
  "_66191_", "_66192_", "_66193_", "_66194_", "_66195_", "_66196_", "_66197_", "_66205_",
  "_66213_", "_66214_", "_66222_", "_66230_", "_66231_", "_66239_", "_66240_", "_66248_",
  "_66249_", "_66250_", "_66260_", "_66267_", "_66274_", "_66283_", "_66284_", "_66285_",
  "_66286_", "_66287_", "_66288_", "_66289_", "_66293_", "_66297_", "_66298_", "_66302_",
  "_66306_", "_66307_", "_66311_", "_66312_", "_66316_", "_66317_", "_66318_", "_66322_",
  "_66325_", "_66328_", "_66332_", "_66333_", "_66334_", "_66335_", "_66336_", "_66337_",
  "_66339_", "_66341_", "_66342_", "_66344_", "_66346_", "_66347_", "_66349_", "_66350_",
  "_66352_", "_66353_", "_66354_", "_66359_", "_66362_", "_66365_", "_66368_", "_66369_",
  "_66370_", "_66371_", "_66372_", "_66373_", "_66374_", "_66376_", "_66378_", "_66379_",
  "_66381_", "_66383_", "_66384_", "_66386_", "_66387_", "_66388_", "_66389_", "_66390_",
  "_66422_", "_66437_", "_66452_", "_66473_", "_66474_", "_66475_", "_66476_", "_66477_",
  "_66478_", "_66479_", "_66487_", "_66495_", "_66496_", "_66504_", "_66512_", "_66513_",
  "_66521_", "_66522_", "_66523_", "_66524_", "_66525_", "_66538_", "_66545_", "_66552_",
  "_66561_", "_66562_", "_66563_", "_66564_", "_66565_", "_66566_", "_66567_", "_66571_",
  "_66575_", "_66576_", "_66580_", "_66584_", "_66585_", "_66589_", "_66590_", "_66591_",
  "_66592_", "_66593_", "_66598_", "_66601_", "_66604_", "_66608_", "_66609_", "_66610_",
  "_66611_", "_66612_", "_66613_", "_66615_", "_66617_", "_66618_", "_66620_", "_66622_",
  "_66623_", "_66625_", "_66626_", "_66627_", "_66628_", "_66629_", "_66633_", "_66636_",
  "_66639_", "_66643_", "_66644_", "_66645_", "_66646_", "_66647_", "_66648_", "_66650_",
  "_66652_", "_66653_", "_66655_", "_66657_", "_66658_", "_66660_", "_66661_", "_66663_",
  "_66664_", "_66665_", "rebuffer1750", "rebuffer3340",
]
# end except

# Size of the ECO: the new cones, cut at the release's own nets, and the gates that drive
# nothing once they are in, each with the release's 18% of layout buffers on top. The router
# also moves wires beside the nets that it routes again, which the bound on nets allows for.
[[goal]]
figure = "cells_added"
max = 570

[[goal]]
figure = "cells_removed"
max = 380

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2200

# Faults of the new logic. Each patch changes one added line of eco/rtl.patch, and the
# bench of the patched sources must fail.

# <= becomes <, so a texel equal to the reference stays unlit in direction 1.
# Fails 8 of 12 runs, the clamp and equality cases among them.
[[fault]]
patch = "tests/faults/eco_equality_lost.patch"
build = "make eco-src"
fails = "bench"

# Direction 1 compares with >= like direction 0. Fails 9 of 12 runs.
[[fault]]
patch = "tests/faults/eco_reverse_ignored.patch"
build = "make eco-src"
fails = "bench"

# The next footprint takes the selected cascade's direction. Fails 9 of 12 runs,
# the mixed case among them.
[[fault]]
patch = "tests/faults/eco_next_from_selected.patch"
build = "make eco-src"
fails = "bench"

# Offset 29 decoded without address bit 7, so writes to 0x9D, 0xBD, 0xDD and 0xFD set
# compare. Fails the directed run only, through the pairs that its direction case
# writes above 0x80.
[[fault]]
patch = "tests/faults/eco_decode_without_address7.patch"
build = "make eco-src"
fails = "bench"

# active_compare loaded at the copy instead of at apply, so fragments taken before
# frag_ready falls compare in the new direction. Fails the commit, core_reset,
# ring_reset, both_resets and random runs.
[[fault]]
patch = "tests/faults/eco_active_at_load.patch"
build = "make eco-src"
fails = "bench"

# staging_compare also cleared by the undelayed ring enable, two ring edges before the
# rest of staging, so a commit cut by a ring reset is copied with compare 0 and the
# other new fields. Fails the ring_reset run only.
[[fault]]
patch = "tests/faults/eco_reset_undelayed.patch"
build = "make eco-src"
fails = "bench"

# staging_compare without reset, so a direction of 1 outlives a ring reset. Fails the
# ring_reset run only, in its compare_reset part.
[[fault]]
patch = "tests/faults/eco_staging_without_reset.patch"
build = "make eco-src"
fails = "bench"
