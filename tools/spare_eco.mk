# Release 3.1: the metal-only ECO on the compact derivative's routed block, in laypnr
#
#   make spare-eco-edit       spares wired by eco/outside/spares.tcl, touched nets unrouted
#   make spare-eco-route     touched nets routed on M2 to M5 around the held wiring
#   make spare-eco-final     spliced DEF, database, netlist and GDS in the final folder

COMPACT_ECO_WORK = $(LAYOUT_ROOT)/$(COMPACT_ECO_DIR)/layout
COMPACT_ECO_OUT = $(COMPACT_ECO_WORK)/eco
COMPACT_ECO_RESULTS = $(COMPACT_ECO_WORK)/results/asap7/shadow_sampler/base
COMPACT_ECO_START ?= $(LAYOUT_ROOT)/$(COMPACT_DIR)/layout/final/6_final.def
COMPACT_ECO_MAP := $(LAYOUT_ROOT)/eco/outside/spares.tcl
COMPACT_ECO_THREADS ?= 8
COMPACT_ECO_SECONDS ?= 1800

# The masks from M6 up stay as released: touched nets may not reach them before the change
# and are routed below them after it. Clock nets keep the flow's lowest clock layer.
COMPACT_ECO_ENV = ECO_LEFS="$(SYNTH_LEFS)" ECO_OUT=$(COMPACT_ECO_OUT) ECO_THREADS=$(COMPACT_ECO_THREADS) \
  ECO_START_DEF=$(COMPACT_ECO_START) ECO_MAP=$(COMPACT_ECO_MAP) ECO_HELD_LAYERS="M6 M7 M8 M9" \
  ECO_SIGNAL_LAYERS=M2-M5 ECO_CLOCK_LAYERS=M4-M5 ECO_RCX=$(ASAP7_DIR)/rcx_patterns.rules \
  ECO_LIBS="$(SYNTH_LIBS)" ECO_SDC=$(LAYOUT_ROOT)/$(COMPACT_ECO_SDC)

spare_eco_session = cd $(COMPACT_ECO_OUT) && $(COMPACT_ECO_ENV) timeout $(COMPACT_ECO_SECONDS) \
  laypnr -exit -no_splash $(LAYOUT_ROOT)/flow/$(1).tcl > $(COMPACT_ECO_OUT)/$(1).log 2>&1 \
  || { tail -n 5 $(COMPACT_ECO_OUT)/$(1).log; echo "$(1): failed, log $(COMPACT_ECO_OUT)/$(1).log"; exit 1; }

.PHONY: spare-eco spare-eco-edit spare-eco-route spare-eco-final

spare-eco:
	$(MAKE) --no-print-directory spare-eco-edit
	$(MAKE) --no-print-directory spare-eco-route
	$(MAKE) --no-print-directory spare-eco-final

spare-eco-edit:
	@test -f $(COMPACT_ECO_START) || { echo "spare-eco-edit: no $(COMPACT_ECO_START) (make compact-layout)"; exit 1; }
	rm -rf $(COMPACT_ECO_WORK)
	mkdir -p $(COMPACT_ECO_OUT)
	$(call spare_eco_session,spare_eco)
	grep -E 'FLW-11' $(COMPACT_ECO_OUT)/spare_eco.log

spare-eco-route:
	rm -f $(COMPACT_ECO_OUT)/eco_routed_scratch.def $(COMPACT_ECO_OUT)/eco_route_drc.rpt
	$(call spare_eco_session,spare_route)
	grep -E 'FLW-11' $(COMPACT_ECO_OUT)/spare_route.log

# The GDS comes from the flow's own merge of the final DEF.
COMPACT_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/$(COMPACT_ECO_FLOW_CONFIG) WORK_HOME=$(COMPACT_ECO_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(COMPACT_ECO_THREADS)

spare-eco-final:
	python3 scripts/def_splice.py $(COMPACT_ECO_OUT)/eco_edit.def $(COMPACT_ECO_OUT)/eco_routed_scratch.def \
	  $(COMPACT_ECO_OUT)/eco_touched_nets.txt $(COMPACT_ECO_OUT)/6_final.def
	$(call spare_eco_session,spare_final)
	mkdir -p $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_WORK)/final $(COMPACT_ECO_WORK)/logs/asap7/shadow_sampler/base
	cp $(COMPACT_ECO_OUT)/6_final.def $(COMPACT_ECO_OUT)/6_final.odb $(COMPACT_ECO_OUT)/6_final.v \
	  $(COMPACT_ECO_OUT)/6_final.spef $(COMPACT_ECO_RESULTS)/
	cp $(COMPACT_ECO_SDC) $(COMPACT_ECO_RESULTS)/6_final.sdc
	mkdir -p $(COMPACT_ECO_WORK)/reports/asap7/shadow_sampler/base
	cp $(COMPACT_ECO_OUT)/scan_chains.txt $(COMPACT_ECO_WORK)/reports/asap7/shadow_sampler/base/
	$(COMPACT_ECO_FLOW) do-gds
	cp $(COMPACT_ECO_RESULTS)/6_final.def $(COMPACT_ECO_RESULTS)/6_final.gds $(COMPACT_ECO_RESULTS)/6_final.odb \
	  $(COMPACT_ECO_RESULTS)/6_final.v $(COMPACT_ECO_WORK)/final/

# Equivalence of the ECO's final netlist with the patched RTL, through the synthesis of it
.PHONY: spare-eco-equiv
spare-eco-equiv:
	$(MAKE) --no-print-directory equiv $(COMPACT_ECO_VARS) EQUIV_NETLIST=$(COMPACT_ECO_DIR)/layout/final/6_final.v \
	  EQUIV_DIR=$(COMPACT_ECO_DIR)/equiv

# The same check with the used spare flops paired with the registers they hold. eqcheck
# pairs registers through the ladder of the synthesis stages, which names the synthesized
# flops, so a copy of the stages gets a ladder with those rows moved onto the spares of the map.
COMPACT_ECO_NETLIST = $(COMPACT_ECO_DIR)/layout/final/6_final.v
COMPACT_ECO_MAPPED = $(COMPACT_ECO_DIR)/equiv_mapped
COMPACT_ECO_FAULT = $(COMPACT_ECO_DIR)/equiv_fault

spare_eco_ladder = rm -rf $(1)/stages && mkdir -p $(1) && cp -r $(COMPACT_ECO_DIR)/synth/stages $(1)/stages && \
  python3 scripts/spare_ladder.py --map $(COMPACT_ECO_MAP) --netlist $(2) \
  $(COMPACT_ECO_DIR)/synth/stages/ladder.txt $(1)/stages/ladder.txt | tee $(1)/pairs.txt

spare_eco_mapped_equiv = $(MAKE) --no-print-directory equiv $(COMPACT_ECO_VARS) EQUIV_NETLIST=$(2) \
  EQUIV_STAGES=$(1)/stages EQUIV_DIR=$(1)/run

.PHONY: spare-eco-equiv-mapped spare-eco-equiv-fault

spare-eco-equiv-mapped:
	$(MAKE) --no-print-directory compact-eco-synth
	$(call spare_eco_ladder,$(COMPACT_ECO_MAPPED),$(COMPACT_ECO_NETLIST))
	$(call spare_eco_mapped_equiv,$(COMPACT_ECO_MAPPED),$(COMPACT_ECO_NETLIST))

# The active copy's AO22 with its two data inputs swapped must be found not equivalent
# (exit 1). No answer (exit 2) fails this target too.
spare-eco-equiv-fault:
	$(MAKE) --no-print-directory compact-eco-synth
	mkdir -p $(COMPACT_ECO_FAULT)
	python3 scripts/swap_pins.py $(COMPACT_ECO_NETLIST) $(COMPACT_ECO_FAULT)/6_final.v spare_c27_mux0 A2 B2
	$(call spare_eco_ladder,$(COMPACT_ECO_FAULT),$(COMPACT_ECO_FAULT)/6_final.v)
	@if $(call spare_eco_mapped_equiv,$(COMPACT_ECO_FAULT),$(COMPACT_ECO_FAULT)/6_final.v); then \
	  echo "spare-eco-equiv-fault: the swapped AO22 passed"; exit 1; fi
	@grep -q '"exit_code": *1,' $(COMPACT_ECO_FAULT)/run/report.json \
	  || { echo "spare-eco-equiv-fault: no difference found"; exit 1; }
	@grep -m 1 "Verdict" $(COMPACT_ECO_FAULT)/run/eqcheck.log

# Wiring of the touched nets by layer, in 3.0's layout and in the ECO's, in laypnr sessions
# through the shared layout reader
COMPACT_ECO_WIRING = $(COMPACT_ECO_DIR)/checks/wiring

.PHONY: spare-eco-wiring
spare-eco-wiring:
	mkdir -p $(COMPACT_ECO_WIRING)
	@for side in before after; do \
	  def=$(COMPACT_ECO_START); test $$side = after && def=$(COMPACT_ECO_DIR)/layout/final/6_final.def; \
	  CHECK_LEFS="$(SYNTH_LEFS)" CHECK_DEF=$$def CHECK_NETS=$(COMPACT_ECO_OUT)/eco_touched_nets.txt \
	    CHECK_REPORT=$(COMPACT_ECO_WIRING)/$$side.txt timeout $(CHECKS_SECONDS) laypnr -exit -no_splash \
	    scripts/eco_wiring.tcl > $(COMPACT_ECO_WIRING)/$$side.log 2>&1 || { echo "wiring $$side: failed"; exit 1; }; \
	done
	python3 scripts/eco_wiring_table.py $(COMPACT_ECO_WIRING)/before.txt $(COMPACT_ECO_WIRING)/after.txt \
	  | tee $(COMPACT_ECO_WIRING)/table.rst

# Worst setup and hold through the ECO's nets in both modes at SS and FF, timed in laypnr
# from the ECO's sign-off run
COMPACT_ECO_PATHS = $(COMPACT_ECO_DIR)/checks/paths
COMPACT_ECO_RUN ?= build/signoff/$(COMPACT_ECO_SIGNOFF)

.PHONY: spare-eco-paths
spare-eco-paths: CLOSURE_LIB_DIR = $(abspath $(COMPACT_ECO_PATHS))/liberty
spare-eco-paths:
	@mkdir -p $(COMPACT_ECO_PATHS)
	$(call liberty_copies,$(CLOSURE_LIB_DIR))
	awk '$$2 == "drives" || $$3 == "drives" {print $$NF} NF == 3 && $$1 ~ /\/(A|B|A1|A2|B1|B2|D)$$/ {print $$3}' \
	  $(COMPACT_ECO_OUT)/eco_map.txt | grep -v '^eco_$$' | sort -u > $(COMPACT_ECO_PATHS)/nets.txt
	@for mode in func shift; do for corner in SS FF; do \
	  libs="$(call closure_libs,SS)"; [ $$corner = FF ] && libs="$(call closure_libs,FF)"; \
	  TIMING_LIBS="$$libs" TIMING_LEFS="$(CLOSURE_LEFS)" TIMING_DEF=$(COMPACT_ECO_RUN)/layout/final.def \
	  TIMING_SDC=$(COMPACT_ECO_RUN)/timing/$$mode/$$corner/effective.sdc TIMING_SPEF=$(COMPACT_ECO_RUN)/parasitics/$$corner.spef \
	  ECO_PATHS_NETS=$(COMPACT_ECO_PATHS)/nets.txt ECO_PATHS_REPORT=$(COMPACT_ECO_PATHS)/$${mode}_$$corner.txt \
	  timeout 900 laypnr -exit -threads $(CHECKS_THREADS) -no_splash scripts/eco_paths.tcl \
	  > $(COMPACT_ECO_PATHS)/$${mode}_$$corner.log 2>&1 || { tail -n 20 $(COMPACT_ECO_PATHS)/$${mode}_$$corner.log; exit 1; }; \
	  tail -n 1 $(COMPACT_ECO_PATHS)/$${mode}_$$corner.txt | grep -q 'ECO PATHS DONE' || exit 1; \
	  echo "$$mode $$corner"; grep '^worst' $(COMPACT_ECO_PATHS)/$${mode}_$$corner.txt; \
	done; done
