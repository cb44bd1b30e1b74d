# Own checks and hand-off views, with the simulator and laypnr

CHECKS_DIR ?= build/scripts
CHECKS_THREADS := 4
CHECKS_SECONDS := 900
LAYOUT_FINAL := $(LAYOUT_WORK)/final
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/asap7/shadow_sampler/base

# Layout inputs: the final database once it exists, else the placed one
CHECKS_DEF ?= $(firstword $(wildcard $(LAYOUT_FINAL)/6_final.def) $(LAYOUT_WORK)/shadow_sampler_placed.def)
CHECKS_NETLIST ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final.v) $(LAYOUT_PLACED_NETLIST))
SCAN_CHAIN_REPORT ?= $(LAYOUT_REPORTS)/scan_chains.txt
TRACKS_LEF ?= $(wildcard $(VIEWS_DIR)/shadow_sampler.lef)

OWN_CHECKS := m7-tracks design-figures scan-shift reset-x

.PHONY: own-checks $(OWN_CHECKS) views views-read views-check

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Layout checks in a laypnr session: script, report, DEF, block abstract, verdict pattern.
# The session reads the layout with OpenROAD's LEF and DEF readers and writes the report.
# It passes only when laypnr exits 0 and the last line of the report matches the verdict.
CHECKS_LEFS ?= $(SYNTH_LEFS)

define layout_check
	@mkdir -p $(dir $(2))logs
	@rm -f $(2)
	@CHECK_LEFS="$(CHECKS_LEFS)" CHECK_DEF="$(3)" CHECK_ABSTRACT="$(4)" CHECK_REPORT=$(2) \
	  CHECK_CONFIG=$(LAYOUT_CONFIG) CHECK_UTILIZATION=$(FLOORPLAN_UTILIZATION) CHECK_SPARES_USED=$(FLOORPLAN_SPARES_USED) \
	  timeout $(CHECKS_SECONDS) laypnr -exit -threads $(CHECKS_THREADS) -no_splash $(1) \
	  > $(dir $(2))logs/$(notdir $(basename $(2))).log 2>&1; \
	status=$$?; log=$(dir $(2))logs/$(notdir $(basename $(2))).log; \
	test -f $(2) && cat $(2); \
	if [ $$status -ne 0 ] || ! tail -n 1 $(2) 2>/dev/null | grep -q '$(5)'; then \
	  grep -E '^(\[ERROR|\[WARNING|Error)' $$log | tail -n 5; \
	  echo "FAIL $(notdir $(1)): exit $$status, log $$log"; exit 1; fi
endef

# Layout facts for the Python checks, from the same reader: facts file, DEF or database,
# and the routing layers whose gcells the global router filled in, if wanted. It passes
# only when laypnr exits 0 and the file ends with its count of facts.
define layout_facts
	@mkdir -p $(dir $(1))logs
	@rm -f $(1)
	@CHECK_LEFS="$(CHECKS_LEFS)" CHECK_DEF="$(2)" CHECK_GCELLS="$(3)" CHECK_REPORT=$(1) \
	  timeout $(CHECKS_SECONDS) laypnr -exit -threads $(CHECKS_THREADS) -no_splash scripts/layout_facts.tcl \
	  > $(dir $(1))logs/$(notdir $(basename $(1))).log 2>&1; \
	status=$$?; log=$(dir $(1))logs/$(notdir $(basename $(1))).log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(1) 2>/dev/null | grep -q '^end of facts'; then \
	  tail -n 2 $(1) 2>/dev/null; grep -E '^(\[ERROR|Error)' $$log | tail -n 5; \
	  echo "FAIL layout facts of $(2): exit $$status, log $$log"; exit 1; fi
endef

# Report, DEF and the block's abstract, if any
m7_tracks = $(call layout_check,scripts/m7_tracks.tcl,$(1),$(2),$(3),^M7 TRACKS PASS$$)

# Report and placed DEF, against the utilization that the configuration's outline was
# sized for
FLOORPLAN_UTILIZATION ?= 46
FLOORPLAN_SPARES_USED ?=
floorplan_check = $(call layout_check,scripts/floorplan_check.tcl,$(1),$(2),, 0 failed$$)

# Reserved M7 tracks, with the hand-off LEF when it has been written
m7-tracks:
	$(call m7_tracks,$(CHECKS_DIR)/m7_tracks.txt,$(CHECKS_DEF),$(TRACKS_LEF))

# Vt mix, cell count and utilization, against the target of the configuration
design-figures:
	python3 scripts/design_figures.py --slvt-limit $(SLVT_BUDGET) --utilization-target $(FLOORPLAN_UTILIZATION) --sram $(SRAM_MACRO) \
	  $(CHECKS_DEF)

# Cell models for netlist runs
# The kit's models are RVT only, so run-time copies take the LVT and SLVT names. Their
# primitives are guarded, so the copies can be read together.
ASAP7_MODEL_DIR = $(ASAP7_DIR)/verilog/stdcell
ASAP7_MODELS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
SIM_CELLS_DIR := $(CHECKS_DIR)/cells

$(SIM_CELLS_DIR)/done: $(ASAP7_MODELS:%=$(ASAP7_MODEL_DIR)/asap7sc7p5t_%.v) $(ASAP7_MODEL_DIR)/empty.v
	@rm -rf $(SIM_CELLS_DIR)
	@mkdir -p $(SIM_CELLS_DIR)
	@for vt in L SL; do \
	  for model in $(ASAP7_MODELS); do \
	    sed -E "s/(module \w+_ASAP7_75t_)R\b/\1$$vt/" \
	      $(ASAP7_MODEL_DIR)/asap7sc7p5t_$$model.v > $(SIM_CELLS_DIR)/$${model}_$$vt.v; \
	  done; \
	  sed -E "s/_ASAP7_75t_R;/_ASAP7_75t_$$vt;/" $(ASAP7_MODEL_DIR)/empty.v > $(SIM_CELLS_DIR)/empty_$$vt.v; \
	done
	@grep -q "module SDFHx1_ASAP7_75t_SL" $(SIM_CELLS_DIR)/SEQ_RVT_TT_220101_SL.v \
	  || { echo "cell models: the copies lack the SLVT names"; exit 1; }
	@touch $@

# One simulator run: log, verdict word, then files and arguments. It passes only when the
# simulator exits 0 and the log ends with the verdict and PASS.
define checks_sim
	@mkdir -p $(dir $(1))
	@timeout $(CHECKS_SECONDS) poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	  --seed 1 $(3) > $(1) 2>&1; \
	status=$$?; last=$$(grep -v '^[0-9.]* s$$' $(1) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "$(2) PASS" ]; then echo "pass $(1)"; \
	else echo "FAIL $(1): exit $$status, last line: $$last"; exit 1; fi
endef

# Scan shift through every chain of the layout netlist. A build at another lane count takes
# the two benches from its own patched sources (CHECKS_TB_DIR).
CHECKS_TB_DIR ?= tb
NETLIST_MODELS = $(SIM_CELLS_DIR)/*.v $(SRAM_MODEL) rtl/sampler_pkg.sv
SCAN_SHIFT_RUN = --top scan_shift_tb -nospecify $(NETLIST_MODELS) $(CHECKS_NETLIST) $(CHECKS_TB_DIR)/scan_shift_tb.sv \
  +chains=$(SCAN_CHAIN_REPORT)

scan-shift: $(SIM_CELLS_DIR)/done
	@test -f "$(CHECKS_NETLIST)" || { echo "scan shift: no netlist '$(CHECKS_NETLIST)'"; exit 1; }
	@test -f "$(SCAN_CHAIN_REPORT)" || { echo "scan shift: no chain report '$(SCAN_CHAIN_REPORT)'"; exit 1; }
	@echo "scan shift of $(CHECKS_NETLIST)"
	$(call checks_sim,$(CHECKS_DIR)/scan_shift/run.log,SCAN SHIFT,$(SCAN_SHIFT_RUN))
	@sed -n '/^chain  clock/,/^SCAN SHIFT/p' $(CHECKS_DIR)/scan_shift/run.log

# Control outputs after reset from an unknown start, on the RTL and the layout netlist
RESET_RTL_RUN = --top reset_x_tb $(SIM_MODELS) $(RTL_FILES) $(CHECKS_TB_DIR)/reset_x_tb.sv
RESET_NETLIST_RUN = --top reset_x_tb -nospecify $(NETLIST_MODELS) $(CHECKS_NETLIST) $(CHECKS_TB_DIR)/reset_x_tb.sv

reset-x: $(SIM_CELLS_DIR)/done
	@test -f "$(CHECKS_NETLIST)" || { echo "reset check: no netlist '$(CHECKS_NETLIST)'"; exit 1; }
	$(call checks_sim,$(CHECKS_DIR)/reset_x/rtl.log,RESET X,$(RESET_RTL_RUN))
	@echo "reset check of $(CHECKS_NETLIST)"
	$(call checks_sim,$(CHECKS_DIR)/reset_x/netlist.log,RESET X,$(RESET_NETLIST_RUN))

# Hand-off views
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(LAYOUT_FINAL)/6_final.odb
VIEWS_DEF ?= $(LAYOUT_FINAL)/6_final.def
VIEWS_GDS ?= $(LAYOUT_FINAL)/6_final.gds
VIEWS_RCX ?= $(ASAP7_DIR)/rcx_patterns.rules
VIEWS_SLOW_LIBS = $(SYNTH_LIBS)
VIEWS_FAST_LIBS = $(subst _SS_,_FF_,$(SYNTH_LIBS))
VIEWS_FUNC_SDC ?= $(FUNC_SDC)
VIEWS_SHIFT_SDC ?= constraints/shadow_sampler_shift.sdc
VIEWS_SDC := $(VIEWS_DIR)/logs/shadow_sampler_func_models.sdc
VIEWS_SHIFT_MODELS_SDC := $(VIEWS_DIR)/logs/shadow_sampler_shift_models.sdc
VIEWS_SHIFT_WRITER_SDC := $(VIEWS_DIR)/logs/shadow_sampler_shift_writer.sdc
VIEWS_FILES := shadow_sampler.lef shadow_sampler.v shadow_sampler_slow.lib shadow_sampler_fast.lib \
  shadow_sampler_slow.spef shadow_sampler_fast.spef shadow_sampler_func_slow.sdc shadow_sampler_func_fast.sdc \
  shadow_sampler_shift_slow.sdc shadow_sampler_shift_fast.sdc

# Shift-mode timing models as well, with VIEWS_SHIFT=1
VIEWS_SHIFT ?=
ifneq ($(filter-out 1,$(VIEWS_SHIFT)),)
$(error VIEWS_SHIFT is '$(VIEWS_SHIFT)', not empty or 1)
endif
VIEWS_FILES += $(if $(VIEWS_SHIFT),shadow_sampler_shift_slow.lib shadow_sampler_shift_fast.lib)

# One laypnr session: script, log name, corner, libraries, further variables
define views_session
	@VIEWS_CORNER=$(3) VIEWS_LIBS="$(4)" VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(5) \
	  timeout 1800 laypnr -exit -threads $(CHECKS_THREADS) -no_splash $(1) \
	  > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
endef

# Constraints of the timing models: source SDC, copy without set_driving_cell
define views_models_sdc
	grep -v '^[[:space:]]*set_driving_cell' $(1) > $(2)
	@! grep -q set_driving_cell $(2) || { echo "views: set_driving_cell left in $(2)"; exit 1; }
endef

# Constraints of the shift models' writer: the models' copy with scan_en left free, or
# held as flat timing holds it (VIEWS_SHIFT_WRITER = held)
# On the grade, scan_en held high made the writer give an input a hold arc 8.5 ps over
# every path of flat timing. On the compact derivative, scan_en free gave the first flop of
# a chain the scan input's setup of the other scan_en state, 7.2 ps over flat timing. On the
# split-SRAM build, scan_en held made the writer time two inputs of one gate that carry the
# same port transition as switching together, which flat timing does not, 1.76 ps over it;
# the build keeps the held form of its release. Each configuration takes the form whose
# views meet flat timing.
VIEWS_SHIFT_WRITER ?= free
ifeq ($(filter free held,$(VIEWS_SHIFT_WRITER)),)
$(error VIEWS_SHIFT_WRITER is '$(VIEWS_SHIFT_WRITER)', not free or held)
endif

define views_writer_sdc
	$(if $(filter held,$(VIEWS_SHIFT_WRITER)),cp $(1) $(2),grep -v '^[[:space:]]*set_case_analysis' $(1) > $(2))
	$(if $(filter held,$(VIEWS_SHIFT_WRITER)),@grep -q 'set_case_analysis 1 .*scan_en' $(2) \
	  || { echo "views: scan_en is not held in $(2)"; exit 1; }, \
	  @! grep -q set_case_analysis $(2) || { echo "views: set_case_analysis left in $(2)"; exit 1; })
endef

# Timing model, parasitics, abstract and netlist at one corner
define views_corner
	$(call views_session,tools/views.tcl,$(1),$(1),$(2),VIEWS_MODE=func VIEWS_RCX=$(VIEWS_RCX) VIEWS_SDC=$(VIEWS_SDC))
endef

# Shift timing model at one corner, on the parasitics of that corner's functional session
define views_shift_corner
	$(call views_session,tools/views.tcl,shift_$(1)_model,$(1),$(2),VIEWS_MODE=shift VIEWS_SDC=$(VIEWS_SHIFT_WRITER_SDC))
endef

# Hand-off SDC of one mode at one corner: mode, corner, libraries, the mode's SDC
define views_sdc
	$(call views_session,tools/views_sdc.tcl,$(1)_$(2),$(2),$(3),VIEWS_MODE=$(1) VIEWS_MODE_SDC=$(4))
endef

# The same SDC read back with the views alone. Any warning or error fails the target.
define views_read
	$(call views_session,tools/views_read.tcl,$(1)_$(2)_read,$(2),$(3),VIEWS_MODE=$(1))
	@! grep -E '^\[(WARNING|ERROR)|^Error' $(VIEWS_DIR)/logs/$(1)_$(2)_read.log \
	  || { echo "views: reading back shadow_sampler_$(1)_$(2).sdc warned"; exit 1; }
	@echo "shadow_sampler_$(1)_$(2).sdc: $$(grep '^Ports:' $(VIEWS_DIR)/logs/$(1)_$(2)_read.log)"
endef

views:
	@test -f "$(VIEWS_DB)" || { echo "views: no database '$(VIEWS_DB)'"; exit 1; }
	@test -f "$(VIEWS_DEF)" || { echo "views: no DEF '$(VIEWS_DEF)'"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	$(call views_models_sdc,$(VIEWS_FUNC_SDC),$(VIEWS_SDC))
	$(call views_corner,slow,$(VIEWS_SLOW_LIBS))
	$(call views_corner,fast,$(VIEWS_FAST_LIBS))
	$(if $(VIEWS_SHIFT),$(call views_models_sdc,$(VIEWS_SHIFT_SDC),$(VIEWS_SHIFT_MODELS_SDC)))
	$(if $(VIEWS_SHIFT),$(call views_writer_sdc,$(VIEWS_SHIFT_MODELS_SDC),$(VIEWS_SHIFT_WRITER_SDC)))
	$(if $(VIEWS_SHIFT),$(call views_shift_corner,slow,$(VIEWS_SLOW_LIBS)))
	$(if $(VIEWS_SHIFT),$(call views_shift_corner,fast,$(VIEWS_FAST_LIBS)))
	$(call views_sdc,func,slow,$(VIEWS_SLOW_LIBS),$(VIEWS_FUNC_SDC))
	$(call views_sdc,func,fast,$(VIEWS_FAST_LIBS),$(VIEWS_FUNC_SDC))
	$(call views_sdc,shift,slow,$(VIEWS_SLOW_LIBS),$(VIEWS_SHIFT_SDC))
	$(call views_sdc,shift,fast,$(VIEWS_FAST_LIBS),$(VIEWS_SHIFT_SDC))
	@if [ -n "$(VIEWS_GDS)" ]; then cp $(VIEWS_GDS) $(VIEWS_DIR)/shadow_sampler.gds; \
	else echo "views: no GDS given, none copied"; fi
	@for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views: $$file was not written"; exit 1; }; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-read views-check
	$(call m7_tracks,$(VIEWS_DIR)/m7_tracks.txt,$(VIEWS_DEF),$(VIEWS_DIR)/shadow_sampler.lef)
	@ls -l $(VIEWS_DIR)

views-read:
	$(call views_read,func,slow,$(VIEWS_SLOW_LIBS))
	$(call views_read,func,fast,$(VIEWS_FAST_LIBS))
	$(call views_read,shift,slow,$(VIEWS_SLOW_LIBS))
	$(call views_read,shift,fast,$(VIEWS_FAST_LIBS))

# Flat timing where the models are compared: name of the log and arcs, corner, libraries,
# the constraints of the models
define views_timing
	$(call views_session,scripts/view_timing.tcl,check_$(1),$(2),$(3),VIEWS_SDC=$(4) \
	  VIEWS_ARCS=$(VIEWS_DIR)/logs/arcs_$(1).txt)
endef

# Abstract against the DEF, then the Liberty views against the ports and flat timing
views-check:
	@mkdir -p $(VIEWS_DIR)/logs
	$(call views_session,scripts/view_layout.tcl,check_layout,slow,,VIEWS_LEFS="$(SYNTH_LEFS)" \
	  VIEWS_LEF=$(VIEWS_DIR)/shadow_sampler.lef VIEWS_DEF=$(VIEWS_DEF) VIEWS_PORTS=$(VIEWS_DIR)/logs/ports.txt)
	@grep -A 20 '^Abstract:' $(VIEWS_DIR)/logs/check_layout.log
	$(call views_timing,slow,slow,$(VIEWS_SLOW_LIBS),$(VIEWS_SDC))
	$(call views_timing,fast,fast,$(VIEWS_FAST_LIBS),$(VIEWS_SDC))
	$(if $(VIEWS_SHIFT),$(call views_timing,shift_slow,slow,$(VIEWS_SLOW_LIBS),$(VIEWS_SHIFT_MODELS_SDC)))
	$(if $(VIEWS_SHIFT),$(call views_timing,shift_fast,fast,$(VIEWS_FAST_LIBS),$(VIEWS_SHIFT_MODELS_SDC)))
	python3 scripts/check_views.py $(VIEWS_DIR)/logs/ports.txt \
	  $(VIEWS_DIR)/shadow_sampler_slow.lib=$(VIEWS_DIR)/logs/arcs_slow.txt \
	  $(VIEWS_DIR)/shadow_sampler_fast.lib=$(VIEWS_DIR)/logs/arcs_fast.txt \
	  $(if $(VIEWS_SHIFT),--shift $(VIEWS_DIR)/shadow_sampler_shift_slow.lib=$(VIEWS_DIR)/logs/arcs_shift_slow.txt \
	    --shift $(VIEWS_DIR)/shadow_sampler_shift_fast.lib=$(VIEWS_DIR)/logs/arcs_shift_fast.txt)

# Closure tables, timed again in laypnr from the sign-off run's own layout, parasitics and
# effective constraints, one mode and corner a session
CLOSURE_SIGNOFF ?= build/signoff/shadow_sampler
CLOSURE_TIMING ?= $(CLOSURE_SIGNOFF)/timing
CLOSURE_PARASITICS ?= $(CLOSURE_SIGNOFF)/parasitics
CLOSURE_DEF ?= $(CLOSURE_SIGNOFF)/layout/final.def
CLOSURE_DIR ?= build/closure
CLOSURE_TABLES ?= $(CLOSURE_DIR)/closure_tables.rst
CLOSURE_RUNS := func/SS shift/SS func/FF
CLOSURE_PATHS := 40
# laypnr times the inputs of a gate that one net drives as switching together, which adds
# up to 5 ps on a gate, and sign-off times them one by one, so the sessions do too.
CLOSURE_SETTINGS := set_joint_inputs 0
# --disagreement-noted writes the tables when their worst slack differs from sign-off's,
# and says so in each table's source.
CLOSURE_OPTIONS ?=
CLOSURE_LIB_DIR = $(abspath $(CLOSURE_DIR))/liberty
CLOSURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL SRAM,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SRAM_LEF)
closure_libs = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CLOSURE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SRAM_LIB)

# Run-time copies of the sequential libraries, into a folder
# Sign-off reads the clock gates without the condition on their clock arcs, so the
# copies drop it too, or the gated paths would time differently.
define liberty_copies
	@rm -rf $(1)
	@mkdir -p $(1)
	@for corner in SS FF; do for vt in RVT LVT SLVT; do \
	  source=$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib; \
	  copy=$(1)/$$(basename $$source); \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$source > $$copy; \
	  if ! grep -q 'when : "(ENA) + (!ENA \* SE)";' $$source || grep -q '(!ENA \* SE)' $$copy; then \
	    echo "liberty copies: the clock-gate condition was not found in $$source"; exit 1; fi; \
	done; done
endef

.PHONY: closure-tables
closure-tables:
	@test -f "$(CLOSURE_DEF)" || { echo "closure tables: no layout '$(CLOSURE_DEF)'"; exit 1; }
	@for run in $(CLOSURE_RUNS); do corner=$${run#*/}; \
	  for file in $(CLOSURE_TIMING)/$$run/effective.sdc $(CLOSURE_PARASITICS)/$$corner.spef; do \
	    test -f $$file || { echo "closure tables: no '$$file'"; exit 1; }; done; done
	@rm -rf $(CLOSURE_DIR)/figures
	@mkdir -p $(CLOSURE_DIR)/figures
	$(call liberty_copies,$(CLOSURE_LIB_DIR))
	@for run in $(CLOSURE_RUNS); do mode=$${run%/*}; corner=$${run#*/}; \
	  libs="$(call closure_libs,SS)"; [ $$corner = FF ] && libs="$(call closure_libs,FF)"; \
	  layout=0; [ $$run = func/SS ] && layout=1; \
	  echo "closure figures $$mode $$corner"; \
	  TIMING_LIBS="$$libs" TIMING_LEFS="$(CLOSURE_LEFS)" TIMING_DEF=$(CLOSURE_DEF) \
	  TIMING_SDC=$(CLOSURE_TIMING)/$$run/effective.sdc TIMING_SPEF=$(CLOSURE_PARASITICS)/$$corner.spef \
	  CLOSURE_MODE=$$mode CLOSURE_CORNER=$$corner CLOSURE_PATHS=$(CLOSURE_PATHS) CLOSURE_LAYOUT=$$layout \
	  CLOSURE_SETTINGS="$(CLOSURE_SETTINGS)" \
	  CLOSURE_OUT=$(CLOSURE_DIR)/figures/$${mode}_$$corner.tsv \
	  timeout 900 laypnr -exit -threads $(CHECKS_THREADS) -no_splash scripts/closure_figures.tcl \
	    > $(CLOSURE_DIR)/figures/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(CLOSURE_DIR)/figures/$${mode}_$$corner.log; exit 1; }; \
	done
	python3 scripts/closure_tables.py --figures $(CLOSURE_DIR)/figures --timing $(CLOSURE_TIMING) \
	  --out $(CLOSURE_TABLES) $(CLOSURE_OPTIONS)
