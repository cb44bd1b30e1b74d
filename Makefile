# Glazing-SMS shadow sampler: build, checks and sign-off

.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/shadow_sampler.toml

include tools/synthesis.mk
include tools/simulation.mk
include tools/layout.mk
include tools/checks.mk
include tools/eco.mk
include eco/eco.mk
include model/murphi/model.mk

.PHONY: ci model-test function equiv-placed early floorplan-check layout signoff picture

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

# Every check of a landing, in order; the last line counts them.
CI_STEPS := model-test function lanes sim-random synth floorplan place placed-checks equiv-placed early floorplan-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every stage from synthesis to the GDS, the timing ECO included
LAYOUT_STAGES := floorplan place cts grt route eco final

layout:
	$(MAKE) --no-print-directory synth
	for stage in $(LAYOUT_STAGES); do $(MAKE) --no-print-directory $$stage || exit 1; done

# The whole build, the hand-off views, the project's own checks and the sign-off command
signoff:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory clock-report
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/shadow_sampler || status=1; \
	exit $$status

# Floorplan picture for the README, from the final DEF unless told otherwise. The run
# name is printed in the picture, so it must be given:
#   make picture PICTURE_RUN="Sign-off 2"
PICTURE_DEF ?= $(LAYOUT_WORK)/final/6_final.def
PICTURE ?= doc/images/floorplan.png

picture:
	@test -n "$(PICTURE_RUN)" || { echo "picture: set PICTURE_RUN to the run that made $(PICTURE_DEF)"; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py \
	  -rd layout=$(PICTURE_DEF) -rd picture=$(PICTURE) -rd "run=$(PICTURE_RUN)"
