# The three-lane derivative: release 1.2's function and clock gating at three fragment
# lanes and 1.0 GHz, in an outline, pins and floorplan of its own

THREE_LANE_DIR ?= build/three_lane
THREE_LANE_DESIGN := three_lane/design.json
THREE_LANE_SDC := constraints/shadow_sampler_three_lane_func.sdc
THREE_LANE_SHIFT_SDC := constraints/shadow_sampler_three_lane_shift.sdc
THREE_LANE_FLOW_CONFIG := flow/three_lane.mk
THREE_LANE_CONFIG := signoff/shadow_sampler_three_lane.toml
THREE_LANE_SIGNOFF := shadow_sampler_three_lane
THREE_LANE_PATCHES := $(LOW_POWER_PATCHES) $(wildcard three_lane/rtl.patch three_lane/tb.patch)

# The patch sets the top's LANES to 3, and synthesis and the equivalence check pass the
# same value, which would otherwise override it with the default of two.
THREE_LANE_LAYOUT_VARS = LANES=3 LAYOUT_HOLD_OPTIONS="$(LAYOUT_ECO_HOLD_OPTIONS)"
# The shift models are written with scan_en free: held, the writer gave res_ready[2] a
# setup arc 6.1 ps over flat timing at SS. The scan shift and reset runs take the benches
# of the build's sources, which the bench patch sets to three lanes.
THREE_LANE_VIEWS_VARS = VIEWS_SHIFT_WRITER=free VIEWS_SHIFT_SDC=$(THREE_LANE_SHIFT_SDC) \
  CHECKS_TB_DIR=$(THREE_LANE_DIR)/src/tb

$(eval $(call derivative_rules,three-lane,THREE_LANE))

THREE_LANE_RTL := $(patsubst build/three_lane/%,$(THREE_LANE_DIR)/%,$(THREE_LANE_RTL))
THREE_LANE_BENCH := $(patsubst build/three_lane/%,$(THREE_LANE_DIR)/%,$(THREE_LANE_BENCH))

# The gate checks of the low-power build, bound in by the simulator targets
THREE_LANE_GATE_CHECK = $(THREE_LANE_DIR)/src/tb/low_power_gate_check.sv
THREE_LANE_BENCH += $(THREE_LANE_GATE_CHECK)

# The miss run with the gate checks bound in, on the sources as they stand. Sign-off's
# fault entries for release 1.2's gates run it at three lanes.
.PHONY: three-lane-gate-check
three-lane-gate-check:
	$(MAKE) --no-print-directory three-lane-bench THREE_LANE_RUNS=+test=miss

# Layout picture with the SRAM clock gates marked, from the final DEF unless told otherwise
THREE_LANE_PICTURE_DEF ?= $(THREE_LANE_DIR)/layout/final/6_final.def
THREE_LANE_PICTURE ?= doc/images/floorplan_5_0.png

.PHONY: three-lane-picture
three-lane-picture:
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(THREE_LANE_PICTURE_DEF) PICTURE=$(THREE_LANE_PICTURE) \
	  PICTURE_RUN="$(PICTURE_RUN)" PICTURE_HIGHLIGHT='.*u_macro_gate' PICTURE_HIGHLIGHT_LABEL="SRAM clock gates"
include three_lane/checks.mk
