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

# Checks of the grade's placed block, as CI runs them on 1.0's
GRADE_CONFIG := signoff/shadow_sampler_1200.toml
GRADE_RESULTS = $(LAYOUT_ROOT)/$(GRADE_DIR)/layout/results/asap7/shadow_sampler/base

.PHONY: grade-function grade-equiv-placed grade-early grade-floorplan-check grade-same-rtl

grade-function: grade-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/grade_function

grade-equiv-placed:
	$(MAKE) --no-print-directory equiv $(GRADE_VARS) EQUIV_NETLIST=$(GRADE_RESULTS)/3_place.v \
	  EQUIV_DIR=$(GRADE_DIR)/layout/equiv

grade-early:
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/layout/shadow_sampler_placed.def --out build/ci/grade_early

grade-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check $(GRADE_VARS) CHECKS_DIR=$(GRADE_DIR)/checks

# The placed constraints must keep every exception of the grade's own. The floorplan
# writes them again after the scan swap, and placement would otherwise time the commit
# crossing against the 2 ps between the clocks' nearest edges.
.PHONY: grade-exceptions-kept
grade-exceptions-kept:
	@own=$$(grep -cE '^(set_max_delay|set_false_path)' $(GRADE_SDC)); \
	placed=$$(grep -cE '^(set_max_delay|set_false_path)' $(GRADE_RESULTS)/3_place.sdc); \
	echo "exceptions: $$own in $(GRADE_SDC), $$placed in the placed constraints"; \
	test $$own -gt 0 && test $$own -eq $$placed

# With no patch of its own the grade's RTL is 1.1's, file for file.
grade-same-rtl:
	@test ! -f grade/rtl.patch || { echo "grade-same-rtl: the grade has an RTL patch"; exit 1; }
	@test -d $(GRADE_SRC)/rtl && test -d $(ECO_SRC)/rtl || { echo "grade-same-rtl: make eco-src grade-src first"; exit 1; }
	diff -r $(ECO_SRC)/rtl $(GRADE_SRC)/rtl && echo "grade RTL: identical to 1.1's"

# Views, clock report and own checks of the routed grade. Its views add the shift mode.
GRADE_CHECKS_VARS = $(GRADE_VARS) CHECKS_DIR=$(GRADE_DIR)/checks VIEWS_DIR=$(GRADE_DIR)/views VIEWS_SHIFT=1

.PHONY: grade-views grade-clock-report grade-own-checks grade-final-floorplan-check signoff-grade

grade-views:
	$(MAKE) --no-print-directory views $(GRADE_CHECKS_VARS)

grade-clock-report:
	$(MAKE) --no-print-directory clock-report $(GRADE_VARS)

grade-own-checks:
	$(MAKE) --no-print-directory own-checks $(GRADE_CHECKS_VARS)

grade-final-floorplan-check:
	$(call floorplan_check,$(GRADE_DIR)/checks/floorplan_check_final.txt,$(GRADE_DIR)/layout/final/6_final.def)

# The grade's own checks, sign-off and the reset paths of the signed-off layout, once it
# is built
signoff-grade:
	@status=0; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-final-floorplan-check || status=1; \
	signoff run $(GRADE_CONFIG) --out build/signoff/shadow_sampler_1200 || status=1; \
	$(MAKE) --no-print-directory reset-paths RESET_SIGNOFF=build/signoff/shadow_sampler_1200 \
	  RESET_DIR=$(GRADE_DIR)/checks || status=1; \
	exit $$status
