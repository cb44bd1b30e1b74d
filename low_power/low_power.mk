# The low-power build: release 1.1's function at 1.0 GHz in 1.0's outline and pins, with
# the SRAM clocks, the configuration copies and the other idle register groups gated

LOW_POWER_DIR ?= build/low_power
LOW_POWER_DESIGN := low_power/design.json
LOW_POWER_SDC := constraints/shadow_sampler_low_power_func.sdc
LOW_POWER_FLOW_CONFIG := flow/low_power.mk
LOW_POWER_CONFIG := signoff/shadow_sampler_low_power.toml
LOW_POWER_SIGNOFF := shadow_sampler_low_power
LOW_POWER_PATCHES := $(ECO_PATCHES) $(wildcard low_power/rtl.patch low_power/tb.patch)

# The repairs after the tree and after global routing pad only the ends that miss the hold
# margin, as the timing ECO does.
LOW_POWER_LAYOUT_VARS = LAYOUT_HOLD_OPTIONS="$(LAYOUT_ECO_HOLD_OPTIONS)"

# The shift models are written with scan_en held, as flat timing holds it.
LOW_POWER_VIEWS_VARS = VIEWS_SHIFT_WRITER=held

$(eval $(call derivative_rules,low-power,LOW_POWER))

# The file lists of design.json name build/low_power. They follow LOW_POWER_DIR when it
# is set elsewhere.
LOW_POWER_RTL := $(patsubst build/low_power/%,$(LOW_POWER_DIR)/%,$(LOW_POWER_RTL))
LOW_POWER_BENCH := $(patsubst build/low_power/%,$(LOW_POWER_DIR)/%,$(LOW_POWER_BENCH))

# Gate checks, fault patches and lock-step run of the low-power build

# The gate checks are bound into the RTL's modules. Sign-off refuses a bench that reaches
# inside the design, so design.json leaves their file out and the simulator targets add it.
LOW_POWER_GATE_CHECK = $(if $(wildcard low_power/tb.patch),$(LOW_POWER_DIR)/src/tb/low_power_gate_check.sv)
LOW_POWER_BENCH += $(LOW_POWER_GATE_CHECK)

# Every fault patch of the gates against the miss test, in which every gate loads, resets
# and idles. With LOW_POWER_TESTS= the patches run against every test of the configuration.
LOW_POWER_TESTS ?= miss

.PHONY: low-power-mutants low-power-lockstep low-power-lockstep-fails

low-power-mutants:
	python3 tests/low_power_mutants.py --work $(LOW_POWER_DIR)/mutants $(if $(LOW_POWER_TESTS),--tests $(LOW_POWER_TESTS))

# Lock-step run of the build's RTL against 1.1's, under 1.1's bench, at one, two and three
# lanes
LOW_POWER_LOCKSTEP_LANES ?= 1 2 3
LOW_POWER_LOCKSTEP_VARS = LOCKSTEP_RELEASE=release12 LOCKSTEP_DESIGN=$(LOW_POWER_DESIGN)

low-power-lockstep:
	$(MAKE) --no-print-directory lockstep $(LOW_POWER_LOCKSTEP_VARS) LOCKSTEP_DIR=$(LOW_POWER_DIR)/lockstep \
	  LOCKSTEP_PATCHES="$(LOW_POWER_PATCHES)" LOCKSTEP_LANES="$(LOW_POWER_LOCKSTEP_LANES)"

# With the reset term taken out of the active copy's gate, the copy keeps its configuration
# through a core reset, and the core reset run must stop at frag_ready.
LOW_POWER_LOCKSTEP_FAULT := tests/faults/low_power_active_reset_lost.patch
LOW_POWER_LOCKSTEP_FAULTY = $(LOW_POWER_DIR)/lockstep/faulty

low-power-lockstep-fails:
	rm -rf $(LOW_POWER_LOCKSTEP_FAULTY)
	mkdir -p $(LOW_POWER_LOCKSTEP_FAULTY)/low_power
	cp low_power/rtl.patch $(LOW_POWER_LOCKSTEP_FAULTY)/low_power/
	patch -p1 -F0 -N --no-backup-if-mismatch -d $(LOW_POWER_LOCKSTEP_FAULTY) -i $(CURDIR)/$(LOW_POWER_LOCKSTEP_FAULT)
	$(MAKE) --no-print-directory lockstep-src $(LOW_POWER_LOCKSTEP_VARS) LOCKSTEP_DIR=$(LOW_POWER_LOCKSTEP_FAULTY) \
	  LOCKSTEP_PATCHES="$(ECO_PATCHES) $(LOW_POWER_LOCKSTEP_FAULTY)/low_power/rtl.patch"
	@if $(MAKE) --no-print-directory lockstep-bench $(LOW_POWER_LOCKSTEP_VARS) LOCKSTEP_DIR=$(LOW_POWER_LOCKSTEP_FAULTY) \
	    LOCKSTEP_NAME=active_reset_lost LOCKSTEP_RUNS=+test=core_reset; then \
	  echo "low-power-lockstep-fails: no difference with the active copy's reset term lost"; exit 1; fi
	grep '^fail .* frag_ready differs' $(LOW_POWER_LOCKSTEP_FAULTY)/active_reset_lost/summary.txt

# The miss run with the gate checks bound in, on the sources as they stand. Sign-off's
# fault entries for the gates run it, since its own bench runs leave the checks out.
.PHONY: low-power-gate-check
low-power-gate-check:
	$(MAKE) --no-print-directory low-power-bench LOW_POWER_RUNS=+test=miss

# Layout picture with the new clock gates and the copies and staging registers behind
# them marked
.PHONY: low-power-picture
low-power-picture:
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(LOW_POWER_DIR)/layout/final/6_final.def \
	  PICTURE=doc/images/floorplan_1_2.png PICTURE_RUN="$(PICTURE_RUN)" \
	  PICTURE_HIGHLIGHT='(u_(macro|pending|active|staging|held|request)_gate|u_commit\.(pending|active)|u_ring_node\.staging)' \
	  PICTURE_HIGHLIGHT_LABEL="new clock gates and the copies and staging registers behind them"
