# Release 3.1: the outside-value control on the compact derivative, a metal-only ECO on
# 3.0's routed block that uses its spare cells alone

COMPACT_ECO_DIR ?= build/compact_eco
COMPACT_ECO_DESIGN := eco/outside/design.json
COMPACT_ECO_SDC := constraints/shadow_sampler_compact_eco_func.sdc
COMPACT_ECO_FLOW_CONFIG := flow/compact.mk
COMPACT_ECO_CONFIG := signoff/shadow_sampler_compact_eco.toml
COMPACT_ECO_SIGNOFF := shadow_sampler_compact_eco
COMPACT_ECO_UTILIZATION := 59
COMPACT_ECO_PATCHES := $(ECO_PATCHES) eco/outside/rtl.patch eco/outside/tb.patch
COMPACT_ECO_VIEWS_VARS = VIEWS_SHIFT_WRITER=held
COMPACT_ECO_FINAL_CHECKS := compact-eco-final-spare-check
COMPACT_ECO_METAL_ONLY := the metal-only ECO on 3.0's routed block is made by make spare-eco

$(eval $(call derivative_rules,compact-eco,COMPACT_ECO))

# Spares of the final layout against 3.0's: the used ones exactly those of the map, every
# other one tied as placed
COMPACT_ECO_SPARES_USED = $(COMPACT_ECO_DIR)/checks/spares_used.txt

.PHONY: compact-eco-final-spare-check

$(COMPACT_ECO_SPARES_USED): eco/outside/spares.tcl
	mkdir -p $(dir $@)
	awk '$$1 == "gate" || $$1 == "flop" {print $$2}' $< | sort > $@

compact-eco-final-spare-check: $(COMPACT_ECO_SPARES_USED)
	$(MAKE) --no-print-directory spare-check $(COMPACT_SPARES) SPARE_USED=$(COMPACT_ECO_SPARES_USED) \
	  SPARE_DEF=$(COMPACT_ECO_DIR)/layout/final/6_final.def SPARE_REFERENCE_DEF=$(COMPACT_LAYOUT)/final/6_final.def \
	  SPARE_REPORT=$(COMPACT_ECO_DIR)/checks/spare_check_final.txt

# Release 3.1 bench runs and fault patches

# The file lists of design.json name build/compact_eco. They follow COMPACT_ECO_DIR when
# it is set elsewhere, or the runs would judge whatever sources lie in build/compact_eco.
COMPACT_ECO_RTL := $(patsubst build/compact_eco/%,$(COMPACT_ECO_DIR)/%,$(COMPACT_ECO_RTL))
COMPACT_ECO_BENCH := $(patsubst build/compact_eco/%,$(COMPACT_ECO_DIR)/%,$(COMPACT_ECO_BENCH))

OUTSIDE_TESTS := outside outside_flip outside_reset outside_random

.PHONY: outside-sim outside-mutants

# The four tests of the outside value alone, on fresh sources
outside-sim: compact-eco-src
	$(MAKE) --no-print-directory compact-eco-bench COMPACT_ECO_RUNS="$(OUTSIDE_TESTS:%=+test=%,+cases=cases_3_1)"

# Every fault patch of the new logic against those four tests. With OUTSIDE_TESTS= the
# patches run against every test of the configuration, which takes about four times as long.
outside-mutants:
	python3 tests/outside_mutants.py --work $(COMPACT_ECO_DIR)/mutants $(if $(OUTSIDE_TESTS),--tests $(OUTSIDE_TESTS))

# The floorplan check takes the used spare flops for scan flops on their chains.
compact-eco-final-floorplan-check: FLOORPLAN_SPARES_USED = $(COMPACT_ECO_SPARES_USED)
compact-eco-final-floorplan-check: $(COMPACT_ECO_SPARES_USED)
