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

# Layout picture of the ECO with the used spares marked
.PHONY: compact-eco-picture
compact-eco-picture: $(COMPACT_ECO_SPARES_USED)
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(COMPACT_ECO_DIR)/layout/final/6_final.def \
	  PICTURE=doc/images/floorplan_3_1.png PICTURE_RUN="$(PICTURE_RUN)" \
	  PICTURE_HIGHLIGHT="($$(paste -sd'|' $(COMPACT_ECO_SPARES_USED)))\$$" \
	  PICTURE_HIGHLIGHT_LABEL="spare cells used by release 3.1"

# Lock-step run of a release's RTL against 1.1's

# Both releases' RTL with every module and package renamed by release, under a wrapper that
# takes the name shadow_sampler. 1.1's bench drives both copies and sees the newer release
# at the ports, and the wrapper stops a run at the first output that differs at an edge of
# either clock. LOCKSTEP_RELEASE is the newer release's prefix and folder, and its sources
# come from LOCKSTEP_PATCHES with the file list of LOCKSTEP_DESIGN. The defaults are 3.1's.
LOCKSTEP_DIR ?= build/compact_eco/lockstep
LOCKSTEP_RELEASE ?= release31
LOCKSTEP_DESIGN ?= $(COMPACT_ECO_DESIGN)
LOCKSTEP_PATCHES ?= $(COMPACT_ECO_PATCHES)
LOCKSTEP_LANES ?= 2
LOCKSTEP_BENCH ?= release11
LOCKSTEP_RUNS ?= $(ECO_SIM_RUNS)
LOCKSTEP_NAME ?= lanes$(LOCKSTEP_LANES)
LOCKSTEP_SUMMARY = $(LOCKSTEP_DIR)/$(LOCKSTEP_NAME)/summary.txt

LOCKSTEP_RELEASE11_RTL = $(notdir $(call design_list,$(ECO_DESIGN),d["files"]))
LOCKSTEP_RELEASE_RTL = $(notdir $(call design_list,$(LOCKSTEP_DESIGN),d["files"]))

.PHONY: lockstep lockstep-src lockstep-bench
.PHONY: outside-lockstep outside-lockstep-src outside-lockstep-bench outside-lockstep-fails

lockstep-src:
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(LOCKSTEP_DIR)/release11
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(LOCKSTEP_DIR)/$(LOCKSTEP_RELEASE) ECO_PATCHES="$(LOCKSTEP_PATCHES)"
	rm -rf $(LOCKSTEP_DIR)/renamed
	@python3 eco/outside/lockstep/rename.py --prefix release11_ --out $(LOCKSTEP_DIR)/renamed/release11 \
	  $(addprefix $(LOCKSTEP_DIR)/release11/rtl/,$(LOCKSTEP_RELEASE11_RTL))
	@python3 eco/outside/lockstep/rename.py --prefix $(LOCKSTEP_RELEASE)_ \
	  --out $(LOCKSTEP_DIR)/renamed/$(LOCKSTEP_RELEASE) \
	  $(addprefix $(LOCKSTEP_DIR)/$(LOCKSTEP_RELEASE)/rtl/,$(LOCKSTEP_RELEASE_RTL))

# Every run of 1.1's configuration at each LANES value
lockstep: lockstep-src
	@status=0; for lanes in $(LOCKSTEP_LANES); do \
	  $(MAKE) --no-print-directory lockstep-bench LOCKSTEP_LANES=$$lanes || status=1; \
	done; exit $$status

# The runs at one LANES value on the sources as they stand. The bench's own sampler_pkg
# is compiled too, because the bench takes its scan chain count from it.
lockstep-bench: RTL_FILES = $(LOCKSTEP_DIR)/$(LOCKSTEP_BENCH)/rtl/sampler_pkg.sv \
  $(addprefix $(LOCKSTEP_DIR)/renamed/release11/,$(LOCKSTEP_RELEASE11_RTL)) \
  $(addprefix $(LOCKSTEP_DIR)/renamed/$(LOCKSTEP_RELEASE)/,$(LOCKSTEP_RELEASE_RTL)) \
  eco/outside/lockstep/shadow_sampler_lockstep.sv
lockstep-bench: SIM_BENCH = $(addprefix $(LOCKSTEP_DIR)/$(LOCKSTEP_BENCH)/tb/,$(notdir $(ECO_SIM_BENCH)))
lockstep-bench: SIM_RUNS = $(LOCKSTEP_RUNS)
lockstep-bench: SIM_DIR = $(LOCKSTEP_DIR)
lockstep-bench: LOCKSTEP_OPTIONS = +define+BENCH_LANES=$(LOCKSTEP_LANES) +define+LOCKSTEP_RELEASE=$(LOCKSTEP_RELEASE) \
  +lockstep_summary=$(LOCKSTEP_SUMMARY)
lockstep-bench:
	rm -f $(LOCKSTEP_SUMMARY)
	$(call sim_run,$(LOCKSTEP_NAME),$(LOCKSTEP_OPTIONS))
	@cat $(LOCKSTEP_SUMMARY); \
	passed=$$(grep -c '^pass ' $(LOCKSTEP_SUMMARY)); \
	echo "$$passed of $(words $(LOCKSTEP_RUNS)) runs at LANES=$(LOCKSTEP_LANES) compared without a difference"; \
	test "$$passed" -eq $(words $(LOCKSTEP_RUNS))

# Release 3.1 against 1.1
outside-lockstep-src: lockstep-src
outside-lockstep: lockstep
outside-lockstep-bench: lockstep-bench

# The same comparison with 3.1's bench, which writes a 1 to outside, must stop at res_data.
outside-lockstep-fails: lockstep-src
	@if $(MAKE) --no-print-directory lockstep-bench LOCKSTEP_BENCH=release31 LOCKSTEP_NAME=outside_on \
	    LOCKSTEP_RUNS=+test=miss,+then=outside,+then_cases=cases_3_1; then \
	  echo "outside-lockstep-fails: no difference with outside written to 1"; exit 1; fi
	grep '^fail .* res_data differs' $(LOCKSTEP_DIR)/outside_on/summary.txt
