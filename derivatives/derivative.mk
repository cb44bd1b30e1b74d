# Rules of a derivative of release 1.1: its sources, bench, every stage from synthesis to
# the final layout in a build folder of its own, and its checks and sign-off.
#
#   $(eval $(call derivative_rules,PREFIX,VAR))
#
# VAR_DIR, VAR_DESIGN, VAR_SDC, VAR_FLOW_CONFIG, VAR_CONFIG, VAR_SIGNOFF and VAR_PATCHES
# must be set first. VAR_LAYOUT_VARS may add settings of the layout runs, VAR_UTILIZATION
# sets the floorplan check's target, VAR_FINAL_CHECKS adds checks of the final layout and
# VAR_VIEWS_VARS settings of its views, VAR_SIM_MODELS the bench's cell and SRAM models when
# its SRAM differs, and VAR_METAL_ONLY, when set, says how a metal-only ECO builds its
# layout instead. Targets are named PREFIX-STAGE.

DERIVATIVE_STAGES := synth floorplan place placed-checks cts grt route eco final

design_list = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))')

define derivative_rules
$(2)_SRC ?= $$($(2)_DIR)/src
$(2)_RTL ?= $$(call design_list,$$($(2)_DESIGN),d["files"])
$(2)_BENCH ?= $$(call design_list,$$($(2)_DESIGN),d["bench"]["files"])
$(2)_RUNS ?= $$(call design_list,$$($(2)_DESIGN),r.replace(" ", ",") for r in d["bench"]["plusargs"])
$(2)_RESULTS = $$(LAYOUT_ROOT)/$$($(2)_DIR)/layout/results/asap7/shadow_sampler/base

# Synthesis and layout settings: the release's targets, pointed at the derivative's
# sources, constraints, layout settings and build folder
$(2)_VARS = SYNTH_DIR=$$($(2)_DIR)/synth RTL_FILES="$$($(2)_RTL)" FUNC_SDC=$$($(2)_SDC) \
  LAYOUT_WORK=$$(LAYOUT_ROOT)/$$($(2)_DIR)/layout LAYOUT_SDC=$$($(2)_SDC) \
  LAYOUT_CONFIG=$$(LAYOUT_ROOT)/$$($(2)_FLOW_CONFIG) FLOORPLAN_UTILIZATION=$$(or $$($(2)_UTILIZATION),46) \
  $$($(2)_LAYOUT_VARS)
$(2)_CHECKS_VARS = $$($(2)_VARS) CHECKS_DIR=$$($(2)_DIR)/checks VIEWS_DIR=$$($(2)_DIR)/views VIEWS_SHIFT=1 \
  $$($(2)_VIEWS_VARS)

.PHONY: $(1)-src $(1)-sim $(1)-bench $(1)-layout $(DERIVATIVE_STAGES:%=$(1)-%)

# 1.1's patches and the derivative's own, applied to a copy as for 1.1
$(1)-src:
	$$(MAKE) --no-print-directory eco-src ECO_SRC=$$($(2)_SRC) ECO_PATCHES="$$($(2)_PATCHES)"

# 1.1's bench runs at the derivative's core period
$(1)-sim: $(1)-src
	$$(MAKE) --no-print-directory $(1)-bench

$(1)-bench: RTL_FILES = $$($(2)_RTL)
$(1)-bench: SIM_BENCH = $$($(2)_BENCH)
$(1)-bench: SIM_RUNS = $$($(2)_RUNS)
$(1)-bench: SIM_DIR = $$($(2)_DIR)/sim
$(1)-bench: SIM_PERIOD =
$(1)-bench: SIM_MODELS := $$(or $$($(2)_SIM_MODELS),$$(SIM_MODELS))
$(1)-bench:
	$$(call sim_run,rtl,)

# A derivative made by a metal-only ECO keeps its synthesis, for the equivalence check, and
# refuses the layout stages, which would place and route it again.
$(DERIVATIVE_STAGES:%=$(1)-%):
	$$(if $$(and $$($(2)_METAL_ONLY),$$(filter-out $(1)-synth,$$@)),@echo "$$@: $$($(2)_METAL_ONLY)"; exit 1)
	$$(MAKE) --no-print-directory $$(@:$(1)-%=%) $$($(2)_VARS)

$(1)-layout:
	$$(if $$($(2)_METAL_ONLY),@echo "$$@: $$($(2)_METAL_ONLY)"; exit 1)
	for stage in $(filter-out placed-checks,$(DERIVATIVE_STAGES)); do \
	  $$(MAKE) --no-print-directory $(1)-$$$$stage || exit 1; done

# Checks of the placed block, as CI runs them on 1.0's
.PHONY: $(1)-function $(1)-equiv-placed $(1)-early $(1)-floorplan-check $(1)-exceptions-kept $(1)-same-rtl

$(1)-function: $(1)-src
	signoff run $$($(2)_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/$(1)_function

$(1)-equiv-placed:
	$$(MAKE) --no-print-directory equiv $$($(2)_VARS) EQUIV_NETLIST=$$($(2)_RESULTS)/3_place.v \
	  EQUIV_DIR=$$($(2)_DIR)/layout/equiv

$(1)-early:
	signoff run $$($(2)_CONFIG) --early $$($(2)_DIR)/layout/shadow_sampler_placed.def --out build/ci/$(1)_early

$(1)-floorplan-check:
	$$(MAKE) --no-print-directory floorplan-check $$($(2)_VARS) CHECKS_DIR=$$($(2)_DIR)/checks

# The floorplan writes the constraints again after the scan swap, and the placed ones must
# keep every exception of the derivative's own.
$(1)-exceptions-kept:
	@own=$$$$(grep -cE '^(set_max_delay|set_false_path)' $$($(2)_SDC)); \
	placed=$$$$(grep -cE '^(set_max_delay|set_false_path)' $$($(2)_RESULTS)/3_place.sdc); \
	echo "exceptions: $$$$own in $$($(2)_SDC), $$$$placed in the placed constraints"; \
	test $$$$own -gt 0 && test $$$$own -eq $$$$placed

# With no patch of its own the derivative's RTL is 1.1's, file for file.
$(1)-same-rtl:
	@test -z "$$(filter-out $$(ECO_PATCHES),$$($(2)_PATCHES))" || { echo "$(1)-same-rtl: $(1) has an RTL patch"; exit 1; }
	@test -d $$($(2)_SRC)/rtl && test -d $$(ECO_SRC)/rtl || { echo "$(1)-same-rtl: make eco-src $(1)-src first"; exit 1; }
	diff -r $$(ECO_SRC)/rtl $$($(2)_SRC)/rtl && echo "$(1) RTL: identical to 1.1's"

# Views, clock report and own checks of the routed derivative, the shift mode's views too
.PHONY: $(1)-views $(1)-clock-report $(1)-own-checks $(1)-final-floorplan-check signoff-$(1)

$(1)-views:
	$$(MAKE) --no-print-directory views $$($(2)_CHECKS_VARS)

$(1)-clock-report:
	$$(MAKE) --no-print-directory clock-report $$($(2)_VARS)

$(1)-own-checks:
	$$(MAKE) --no-print-directory own-checks $$($(2)_CHECKS_VARS)

$(1)-final-floorplan-check: LAYOUT_CONFIG = $$(LAYOUT_ROOT)/$$($(2)_FLOW_CONFIG)
$(1)-final-floorplan-check: FLOORPLAN_UTILIZATION = $$(or $$($(2)_UTILIZATION),46)
$(1)-final-floorplan-check:
	$$(call floorplan_check,$$($(2)_DIR)/checks/floorplan_check_final.txt,$$($(2)_DIR)/layout/final/6_final.def)

# Own checks, sign-off and the reset paths of the signed-off layout, once it is built
signoff-$(1):
	@status=0; \
	$$(MAKE) --no-print-directory $(1)-own-checks || status=1; \
	$$(MAKE) --no-print-directory $(1)-final-floorplan-check || status=1; \
	for check in $$($(2)_FINAL_CHECKS); do $$(MAKE) --no-print-directory $$$$check || status=1; done; \
	signoff run $$($(2)_CONFIG) --out build/signoff/$$($(2)_SIGNOFF) || status=1; \
	$$(MAKE) --no-print-directory reset-paths RESET_SIGNOFF=build/signoff/$$($(2)_SIGNOFF) \
	  RESET_DIR=$$($(2)_DIR)/checks || status=1; \
	exit $$$$status
endef
