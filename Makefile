# Glazing-SMS shadow sampler: build, checks and sign-off

.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/shadow_sampler.toml

include tools/synthesis.mk
include tools/simulation.mk
include tools/layout.mk
include tools/checks.mk
include tools/eco.mk
include tools/reset_paths.mk
include eco/eco.mk
include derivatives/derivative.mk
include grade/grade.mk
include compact/compact.mk
include low_power/low_power.mk
include split_sram/split_sram.mk
include three_lane/three_lane.mk
include eco/outside/outside.mk
include tools/spare_eco.mk
include model/murphi/model.mk
include formal/formal.mk
include formal/tag_clear.mk

.PHONY: ci sdc-derived model-test function equiv-placed early floorplan-check layout signoff picture

# The grade's and the derivative's functional constraints against their template
sdc-derived:
	python3 scripts/derive_sdc.py --check

# Reference model
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

# The placed netlist against the RTL
equiv-placed:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_PLACED_NETLIST) EQUIV_DIR=build/layout/equiv

# Constraints and taps on the placed block
early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_WORK)/shadow_sampler_placed.def --out build/ci/early

# Floorplan and scan targets on the placed block
floorplan-check:
	$(call floorplan_check,$(CHECKS_DIR)/floorplan_check.txt,$(LAYOUT_WORK)/shadow_sampler_placed.def)

# Spare cell clusters: members, tie nets, distance from every cell site, the spares that
# an ECO has taken and, against the reference layout when one is given, that no spare
# moved or changed master. SPARE_USED names a file of the spares that the layout is meant
# to use, one a line, and the check then fails on any other use. The limits come from the
# specification, so the target has no defaults for them.
SPARE_DEF ?= $(LAYOUT_WORK)/shadow_sampler_placed.def
SPARE_REFERENCE_DEF ?=
SPARE_USED ?=
SPARE_REPORT ?= $(CHECKS_DIR)/spare_check.txt
SPARE_HALO ?= 1.08
SPARE_FACTS = $(basename $(SPARE_REPORT))

.PHONY: spare-check

spare-check:
	@test -n "$(SPARE_MAX_DISTANCE)" && test -n "$(SPARE_CLUSTERS)" || \
	  { echo "spare-check: set SPARE_MAX_DISTANCE (um) and SPARE_CLUSTERS"; exit 1; }
	$(call layout_facts,$(SPARE_FACTS)_layout.facts,$(SPARE_DEF))
	$(if $(SPARE_REFERENCE_DEF),$(call layout_facts,$(SPARE_FACTS)_reference.facts,$(SPARE_REFERENCE_DEF)))
	python3 scripts/spare_check.py --max-distance $(SPARE_MAX_DISTANCE) --clusters $(SPARE_CLUSTERS) \
	  --halo $(SPARE_HALO) --report $(SPARE_REPORT) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  $(if $(SPARE_REFERENCE_DEF),--reference $(SPARE_FACTS)_reference.facts) $(SPARE_FACTS)_layout.facts

# Release 1.1's bench, coverage and mutants on the patched sources
ECO_CONFIG := signoff/shadow_sampler_eco.toml

.PHONY: eco-function eco-mutants

eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/eco_function

# Hand mutants of the new logic, each of which some 1.1 run must catch
eco-mutants: eco-src
	python3 tests/eco_mutants.py

# Every check of a landing, in order; the last line counts them. CI builds and checks the
# placed blocks of 1.0 and of the three-lane build and runs the RTL checks of every release.
# The layout steps of the grade, the compact derivative and the split-SRAM build, 1.0's
# early sign-off and the grade's bench, coverage and mutants, on 1.1's RTL file for file,
# run in make signoff, which builds those blocks anyway.
CI_STEPS := sdc-derived model-test function lanes sim-random eco-function eco-mutants synth floorplan place \
  placed-checks equiv-placed floorplan-check grade-src grade-same-rtl compact-src compact-same-rtl

# Release 3.1
CI_STEPS += outside-sim outside-mutants outside-lockstep outside-lockstep-fails

# Release 1.2
CI_STEPS += low-power-sim low-power-mutants low-power-lockstep low-power-lockstep-fails

# Release 4.0
CI_STEPS += split-sram-sim split-sram-gate-check split-sram-mutants split-sram-faults-1-2 split-sram-lockstep \
  split-sram-lockstep-fails

# Three-lane build
CI_STEPS += three-lane-sim-short three-lane-src three-lane-synth three-lane-floorplan three-lane-place \
  three-lane-exceptions-kept three-lane-placed-checks three-lane-equiv-placed three-lane-early \
  three-lane-floorplan-check

ci:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=passed; \
	  else failed=$$((failed + 1)); verdict=failed; fi; \
	  echo "== $$step $$verdict in $$(($$(date +%s) - begin)) s"; \
	done; \
	echo "== every step in $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every stage from synthesis to the GDS, the timing ECO included
LAYOUT_STAGES := floorplan place cts grt route eco final

layout:
	$(MAKE) --no-print-directory synth
	for stage in $(LAYOUT_STAGES); do $(MAKE) --no-print-directory $$stage || exit 1; done

# Views and own checks of the release 1.1 ECO: its final database, chain report and
# patched RTL in place of 1.0's
ECO_FINAL := build/eco/layout/final
ECO_CHECKS_VARS = VIEWS_DIR=build/eco/views VIEWS_DB=$(ECO_FINAL)/6_final.odb \
  VIEWS_DEF=$(ECO_FINAL)/6_final.def VIEWS_GDS=$(ECO_FINAL)/6_final.gds \
  CHECKS_DIR=build/eco/checks CHECKS_DEF=$(ECO_FINAL)/6_final.def CHECKS_NETLIST=$(ECO_FINAL)/6_final.v \
  SCAN_CHAIN_REPORT=$(ECO_REPORTS)/scan_chains.txt RTL_FILES="$(ECO_SIM_RTL)"

.PHONY: eco-views eco-own-checks signoff-eco

eco-views:
	$(MAKE) --no-print-directory views $(ECO_CHECKS_VARS)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS_VARS)

# Release run: every build, its checks and the sign-off command on every configuration
include signoff.mk

# Floorplan and scan targets on the final layouts of 1.0 and of the ECO
.PHONY: final-floorplan-check eco-final-floorplan-check

final-floorplan-check:
	$(call floorplan_check,$(CHECKS_DIR)/floorplan_check_final.txt,$(LAYOUT_WORK)/final/6_final.def)

eco-final-floorplan-check:
	$(call floorplan_check,build/eco/checks/floorplan_check_final.txt,$(ECO_FINAL)/6_final.def)

# The ECO's own checks and sign-off, once 1.0 and the ECO are built
signoff-eco:
	@status=0; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-final-floorplan-check || status=1; \
	signoff run $(ECO_CONFIG) --out build/signoff/shadow_sampler_eco || status=1; \
	exit $$status

# Floorplan picture for the README, from the final DEF unless told otherwise. The run
# name is printed in the picture, so it must be given:
#   make picture PICTURE_RUN="Sign-off 2"
PICTURE_DEF ?= $(LAYOUT_WORK)/final/6_final.def
PICTURE ?= doc/images/floorplan.png

PICTURE_HIGHLIGHT ?=
PICTURE_HIGHLIGHT_LABEL ?=

picture:
	@test -n "$(PICTURE_RUN)" || { echo "picture: set PICTURE_RUN to the run that made $(PICTURE_DEF)"; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py \
	  -rd layout=$(PICTURE_DEF) -rd picture=$(PICTURE) -rd "run=$(PICTURE_RUN)" \
	  $(if $(PICTURE_HIGHLIGHT),-rd 'highlight=$(PICTURE_HIGHLIGHT)' -rd 'highlight_label=$(PICTURE_HIGHLIGHT_LABEL)') \
	  $(if $(PICTURE_SRAMS),-rd sram=$(SRAM_MACRO) -rd srams=$(PICTURE_SRAMS))

# The release 1.1 ECO drawn over the same floorplan, with its new cells and registers
# marked (filler cells aside)
eco-picture:
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(ECO_FINAL)/6_final.def PICTURE=doc/images/floorplan_1_1.png \
	  PICTURE_RUN="$(PICTURE_RUN)" PICTURE_HIGHLIGHT='(eco_(?!fill)|.*compare)' \
	  PICTURE_HIGHLIGHT_LABEL="cells added by the 1.1 ECO"

# The 1.2 GHz grade's floorplan, drawn like 1.0's
grade-picture:
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(GRADE_DIR)/layout/final/6_final.def \
	  PICTURE=doc/images/floorplan_2_0.png PICTURE_RUN="$(PICTURE_RUN)"

# The compact derivative's floorplan, with its spare clusters marked
compact-picture:
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(COMPACT_DIR)/layout/final/6_final.def \
	  PICTURE=doc/images/floorplan_3_0.png PICTURE_RUN="$(PICTURE_RUN)" PICTURE_HIGHLIGHT='spare_' \
	  PICTURE_HIGHLIGHT_LABEL="spare cell clusters"

# Area by cell class and hold buffers by cause of a final layout, for instance
#   make area-accounting AREA_DEF=build/eco/layout/final/6_final.def AREA_TITLE="release 1.1"
AREA_DEF ?= $(LAYOUT_WORK)/final/6_final.def
AREA_TITLE ?= release 1.0
AREA_OUT ?= build/area/area_accounting.rst
AREA_LEFS ?= $(SYNTH_LEFS)

.PHONY: area-accounting
area-accounting: CHECKS_LEFS = $(AREA_LEFS)
area-accounting:
	$(call layout_facts,$(basename $(AREA_OUT)).facts,$(AREA_DEF))
	python3 scripts/area_accounting.py $(basename $(AREA_OUT)).facts --title "$(AREA_TITLE)" --out $(AREA_OUT)

# Global-route congestion of a layout, read against the fetch crossbar, for instance
#   make congestion-map CONGESTION_RUN="Compact 3" \
#     CONGESTION_GUIDES=build/compact/layout/results/asap7/shadow_sampler/base/route.guide
# The router's usage of every gcell is read from the global route's database beside the
# guides, and its totals from the log of the same step.
CONGESTION_GUIDES ?= $(LAYOUT_RESULTS)/route.guide
CONGESTION_DB ?= $(dir $(CONGESTION_GUIDES))5_1_grt.odb
CONGESTION_LOG ?= $(subst /results/,/logs/,$(dir $(CONGESTION_GUIDES)))5_1_grt.log
CONGESTION_PICTURE ?= build/congestion/congestion.png
CONGESTION_SUMMARY ?= build/congestion/congestion.rst
CONGESTION_FACTS = $(basename $(CONGESTION_SUMMARY)).facts

.PHONY: congestion-map
congestion-map:
	@test -n "$(CONGESTION_RUN)" || { echo "congestion-map: set CONGESTION_RUN to the run that made $(CONGESTION_GUIDES)"; exit 1; }
	$(call layout_facts,$(CONGESTION_FACTS),$(CONGESTION_DB),M2 M3 M4 M5 M6 M7)
	python3 scripts/congestion_map.py $(CONGESTION_FACTS) $(CONGESTION_GUIDES) $(CONGESTION_PICTURE) \
	  $(CONGESTION_SUMMARY) "$(CONGESTION_RUN)" --router-log $(CONGESTION_LOG)
