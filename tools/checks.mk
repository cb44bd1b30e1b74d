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

.PHONY: own-checks $(OWN_CHECKS) views

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reserved M7 tracks, with the hand-off LEF when it has been written
m7-tracks:
	python3 scripts/m7_tracks.py $(CHECKS_DEF) $(TRACKS_LEF)

# Vt mix, utilization and cell count
design-figures:
	python3 scripts/design_figures.py --slvt-limit $(SLVT_BUDGET) $(CHECKS_DEF)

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

# Scan shift through every chain of the layout netlist
NETLIST_MODELS = $(SIM_CELLS_DIR)/*.v tb/fakeram_256x64_model.sv rtl/sampler_pkg.sv
SCAN_SHIFT_RUN = --top scan_shift_tb -nospecify $(NETLIST_MODELS) $(CHECKS_NETLIST) tb/scan_shift_tb.sv \
  +chains=$(SCAN_CHAIN_REPORT)

scan-shift: $(SIM_CELLS_DIR)/done
	@test -f "$(CHECKS_NETLIST)" || { echo "scan shift: no netlist '$(CHECKS_NETLIST)'"; exit 1; }
	@test -f "$(SCAN_CHAIN_REPORT)" || { echo "scan shift: no chain report '$(SCAN_CHAIN_REPORT)'"; exit 1; }
	@echo "scan shift of $(CHECKS_NETLIST)"
	$(call checks_sim,$(CHECKS_DIR)/scan_shift/run.log,SCAN SHIFT,$(SCAN_SHIFT_RUN))
	@sed -n '/^chain  clock/,/^SCAN SHIFT/p' $(CHECKS_DIR)/scan_shift/run.log

# Control outputs after reset from an unknown start, on the RTL and the layout netlist
RESET_RTL_RUN = --top reset_x_tb $(SIM_MODELS) $(RTL_FILES) tb/reset_x_tb.sv
RESET_NETLIST_RUN = --top reset_x_tb -nospecify $(NETLIST_MODELS) $(CHECKS_NETLIST) tb/reset_x_tb.sv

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
VIEWS_SDC := $(VIEWS_DIR)/logs/shadow_sampler_func_models.sdc
VIEWS_FILES := shadow_sampler.lef shadow_sampler.v shadow_sampler_slow.lib shadow_sampler_fast.lib \
  shadow_sampler_slow.spef shadow_sampler_fast.spef shadow_sampler_func.sdc shadow_sampler_shift.sdc

define views_corner
	@VIEWS_CORNER=$(1) VIEWS_LIBS="$(2)" VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_RCX=$(VIEWS_RCX) \
	  VIEWS_SDC=$(VIEWS_SDC) timeout 1800 laypnr -exit -threads $(CHECKS_THREADS) -no_splash tools/views.tcl \
	  > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef

views:
	@test -f "$(VIEWS_DB)" || { echo "views: no database '$(VIEWS_DB)'"; exit 1; }
	@test -f "$(VIEWS_DEF)" || { echo "views: no DEF '$(VIEWS_DEF)'"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	grep -v '^[[:space:]]*set_driving_cell' $(FUNC_SDC) > $(VIEWS_SDC)
	@! grep -q set_driving_cell $(VIEWS_SDC) || { echo "views: set_driving_cell left in $(VIEWS_SDC)"; exit 1; }
	$(call views_corner,slow,$(VIEWS_SLOW_LIBS))
	$(call views_corner,fast,$(VIEWS_FAST_LIBS))
	cp constraints/shadow_sampler_func.sdc constraints/shadow_sampler_shift.sdc $(VIEWS_DIR)/
	@if [ -n "$(VIEWS_GDS)" ]; then cp $(VIEWS_GDS) $(VIEWS_DIR)/shadow_sampler.gds; \
	else echo "views: no GDS given, none copied"; fi
	@for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views: $$file was not written"; exit 1; }; done
	@python3 scripts/m7_tracks.py $(VIEWS_DEF) $(VIEWS_DIR)/shadow_sampler.lef > $(VIEWS_DIR)/m7_tracks.txt; \
	status=$$?; cat $(VIEWS_DIR)/m7_tracks.txt; exit $$status
	@ls -l $(VIEWS_DIR)
