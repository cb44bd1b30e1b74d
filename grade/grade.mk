# The 1.2 GHz grade: release 1.1's sources with the grade's RTL patch, and every stage from
# synthesis to the final layout in a build folder of its own

GRADE_DIR ?= build/grade
GRADE_SRC ?= $(GRADE_DIR)/src
GRADE_DESIGN := grade/design.json
GRADE_SDC := constraints/shadow_sampler_1200_func.sdc
# The grade's own patch comes after 1.1's, once it exists.
GRADE_PATCHES := $(ECO_PATCHES) $(wildcard grade/rtl.patch)

GRADE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_BENCH ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["bench"]["files"]))')
GRADE_RUNS ?= $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(GRADE_DESIGN)"))["bench"]["plusargs"]))')

# Synthesis and layout settings: the release's targets, pointed at the grade's sources,
# constraints, layout settings and build folder
GRADE_VARS = SYNTH_DIR=$(GRADE_DIR)/synth RTL_FILES="$(GRADE_RTL)" FUNC_SDC=$(GRADE_SDC) \
  LAYOUT_WORK=$(LAYOUT_ROOT)/$(GRADE_DIR)/layout LAYOUT_SDC=$(GRADE_SDC) \
  LAYOUT_CONFIG=$(LAYOUT_ROOT)/flow/grade.mk

GRADE_STAGES := synth floorplan place placed-checks cts grt route eco final

.PHONY: grade-src grade-sim grade-bench grade-layout $(GRADE_STAGES:%=grade-%)

# 1.1's patches and the grade's, applied to a copy as for 1.1
grade-src:
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(GRADE_SRC) ECO_PATCHES="$(GRADE_PATCHES)"

# The grade's bench runs: 1.1's, at the grade's core period
grade-sim: grade-src
	$(MAKE) --no-print-directory grade-bench

grade-bench: RTL_FILES = $(GRADE_RTL)
grade-bench: SIM_BENCH = $(GRADE_BENCH)
grade-bench: SIM_RUNS = $(GRADE_RUNS)
grade-bench: SIM_DIR = $(GRADE_DIR)/sim
grade-bench: SIM_PERIOD =
grade-bench:
	$(call sim_run,rtl,)

$(GRADE_STAGES:%=grade-%):
	$(MAKE) --no-print-directory $(@:grade-%=%) $(GRADE_VARS)

# Every stage from synthesis to the final layout
grade-layout:
	for stage in synth floorplan place cts grt route eco final; do \
	  $(MAKE) --no-print-directory grade-$$stage || exit 1; done
