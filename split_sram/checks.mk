# Gate checks, fault patches and lock-step runs of the split-SRAM build

# The gate checks are bound into the RTL's modules, as in the low-power build, so
# design.json leaves their file out and the simulator targets add it.
SPLIT_SRAM_GATE_CHECK = $(if $(wildcard split_sram/tb.patch),$(SPLIT_SRAM_DIR)/src/tb/low_power_gate_check.sv)
SPLIT_SRAM_BENCH += $(SPLIT_SRAM_GATE_CHECK)

# The miss run with the gate checks bound in, on the sources as they stand. Sign-off's
# fault entries for the split banks run it, since its own bench runs leave the checks out.
.PHONY: split-sram-gate-check
split-sram-gate-check:
	$(MAKE) --no-print-directory split-sram-bench SPLIT_SRAM_RUNS=+test=miss

# Fault patches of the split banks, and release 1.2's fault patches of the gates under the
# split patches, against the miss test. With SPLIT_SRAM_TESTS= they run against every
# test of the configuration.
SPLIT_SRAM_TESTS ?= miss

.PHONY: split-sram-mutants split-sram-faults-1-2

split-sram-mutants:
	python3 tests/split_sram_mutants.py --work $(SPLIT_SRAM_DIR)/mutants $(if $(SPLIT_SRAM_TESTS),--tests $(SPLIT_SRAM_TESTS))

# The ungated fault of 1.2 changes a line that split_sram/rtl.patch needs as context, so
# the script reports it replaced by the split build's ungated faults of each half.
split-sram-faults-1-2:
	python3 tests/split_sram_mutants.py --release-1-2 --work $(SPLIT_SRAM_DIR)/faults12 \
	  $(if $(SPLIT_SRAM_TESTS),--tests $(SPLIT_SRAM_TESTS))

# Lock-step run of the build's RTL against 1.1's, under 1.1's bench, at one, two and three
# lanes. The simulator takes both releases' SRAM models, each from its own sources.
SPLIT_SRAM_LOCKSTEP_LANES ?= 1 2 3
SPLIT_SRAM_LOCKSTEP_VARS = LOCKSTEP_RELEASE=release40 LOCKSTEP_DESIGN=$(SPLIT_SRAM_DESIGN)
split_sram_lockstep_models = SIM_MODELS="tb/kit_cells.sv $(1)/release11/tb/fakeram_256x64_model.sv \
  $(1)/release40/tb/fakeram7_256x32_model.sv"

.PHONY: split-sram-lockstep split-sram-lockstep-fails

split-sram-lockstep:
	$(MAKE) --no-print-directory lockstep $(SPLIT_SRAM_LOCKSTEP_VARS) LOCKSTEP_DIR=$(SPLIT_SRAM_DIR)/lockstep \
	  LOCKSTEP_PATCHES="$(SPLIT_SRAM_PATCHES)" LOCKSTEP_LANES="$(SPLIT_SRAM_LOCKSTEP_LANES)" \
	  $(call split_sram_lockstep_models,$(SPLIT_SRAM_DIR)/lockstep)

# With the high macro's write enable lost, fills reach the low halves alone, and the miss
# run must stop at res_data.
SPLIT_SRAM_LOCKSTEP_FAULT := tests/faults/split_sram_high_write_lost.patch
SPLIT_SRAM_LOCKSTEP_FAULTY = $(SPLIT_SRAM_DIR)/lockstep/faulty

split-sram-lockstep-fails:
	rm -rf $(SPLIT_SRAM_LOCKSTEP_FAULTY)
	mkdir -p $(SPLIT_SRAM_LOCKSTEP_FAULTY)/split_sram
	cp split_sram/rtl.patch $(SPLIT_SRAM_LOCKSTEP_FAULTY)/split_sram/
	patch -p1 -F0 -N --no-backup-if-mismatch -d $(SPLIT_SRAM_LOCKSTEP_FAULTY) -i $(CURDIR)/$(SPLIT_SRAM_LOCKSTEP_FAULT)
	$(MAKE) --no-print-directory lockstep-src $(SPLIT_SRAM_LOCKSTEP_VARS) LOCKSTEP_DIR=$(SPLIT_SRAM_LOCKSTEP_FAULTY) \
	  LOCKSTEP_PATCHES="$(LOW_POWER_PATCHES) $(SPLIT_SRAM_LOCKSTEP_FAULTY)/split_sram/rtl.patch split_sram/tb.patch"
	@if $(MAKE) --no-print-directory lockstep-bench $(SPLIT_SRAM_LOCKSTEP_VARS) LOCKSTEP_DIR=$(SPLIT_SRAM_LOCKSTEP_FAULTY) \
	    LOCKSTEP_NAME=high_write_lost LOCKSTEP_RUNS=+test=miss \
	    $(call split_sram_lockstep_models,$(SPLIT_SRAM_LOCKSTEP_FAULTY)); then \
	  echo "split-sram-lockstep-fails: no difference with the high macro's write enable lost"; exit 1; fi
	grep '^fail .* res_data differs' $(SPLIT_SRAM_LOCKSTEP_FAULTY)/high_write_lost/summary.txt
