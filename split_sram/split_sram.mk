# The split-SRAM build: release 1.2's function, gating and power budget at 1.0 GHz in 1.0's
# outline and pins, with each depth bank held in two 256 x 32 SRAMs

SPLIT_SRAM_DIR ?= build/split_sram
SPLIT_SRAM_DESIGN := split_sram/design.json
SPLIT_SRAM_SDC := constraints/shadow_sampler_split_sram_func.sdc
SPLIT_SRAM_FLOW_CONFIG := flow/split_sram.mk
SPLIT_SRAM_CONFIG := signoff/shadow_sampler_split_sram.toml
SPLIT_SRAM_SIGNOFF := shadow_sampler_split_sram
SPLIT_SRAM_PATCHES := $(LOW_POWER_PATCHES) $(wildcard split_sram/rtl.patch split_sram/tb.patch)

# The macro, its views and the bench's model of it
SPLIT_SRAM_MACRO := fakeram7_256x32
SPLIT_SRAM_MODEL = $(SPLIT_SRAM_DIR)/src/tb/fakeram7_256x32_model.sv
SPLIT_SRAM_SIM_MODELS = tb/kit_cells.sv $(SPLIT_SRAM_MODEL)

# As in the low-power build, the repairs before routing pad only the ends that miss the
# hold margin, and the shift models are written with scan_en held.
SPLIT_SRAM_LAYOUT_VARS = LAYOUT_HOLD_OPTIONS="$(LAYOUT_ECO_HOLD_OPTIONS)" SRAM_MACRO=$(SPLIT_SRAM_MACRO) \
  SRAM_MODEL=$(SPLIT_SRAM_MODEL)
SPLIT_SRAM_VIEWS_VARS = VIEWS_SHIFT_WRITER=held VIEWS_SHIFT_SDC=constraints/shadow_sampler_split_sram_shift.sdc

$(eval $(call derivative_rules,split-sram,SPLIT_SRAM))

SPLIT_SRAM_RTL := $(patsubst build/split_sram/%,$(SPLIT_SRAM_DIR)/%,$(SPLIT_SRAM_RTL))
SPLIT_SRAM_BENCH := $(patsubst build/split_sram/%,$(SPLIT_SRAM_DIR)/%,$(SPLIT_SRAM_BENCH))

include split_sram/checks.mk

# Layout picture with the SRAM clock gates marked, from the final DEF unless told otherwise
SPLIT_SRAM_PICTURE_DEF ?= $(SPLIT_SRAM_DIR)/layout/final/6_final.def
SPLIT_SRAM_PICTURE ?= doc/images/floorplan_4_0.png

.PHONY: split-sram-picture
split-sram-picture:
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(SPLIT_SRAM_PICTURE_DEF) PICTURE=$(SPLIT_SRAM_PICTURE) \
	  PICTURE_RUN="$(PICTURE_RUN)" SRAM_MACRO=$(SPLIT_SRAM_MACRO) PICTURE_SRAMS=16 \
	  PICTURE_HIGHLIGHT='.*u_macro_gate' PICTURE_HIGHLIGHT_LABEL="SRAM clock gates"

# The checks that signoff-split-sram calls read the final layout with the build's macro.
signoff-split-sram split-sram-final-floorplan-check: export SRAM_MACRO = $(SPLIT_SRAM_MACRO)
signoff-split-sram split-sram-final-floorplan-check: export SRAM_MODEL = $(SPLIT_SRAM_MODEL)
