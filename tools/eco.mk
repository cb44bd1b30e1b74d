# Functional ECO on the routed 1.0 block: gatesyn on the patched sources, the cone
# transplant, and the layout ECO and final stage in laypnr

ECO_DIR ?= build/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_WORK ?= $(LAYOUT_ROOT)/$(ECO_DIR)/layout
ECO_RESULTS = $(ECO_WORK)/results/asap7/shadow_sampler/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/shadow_sampler/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/shadow_sampler/base

# The released block that the ECO starts from
ECO_BASE_NETLIST ?= build/synth/$(DESIGN_TOP).v
ECO_BASE_RESULTS ?= $(LAYOUT_ROOT)/build/layout/results/asap7/shadow_sampler/base
ECO_BASE_LAYOUT_NETLIST ?= $(ECO_BASE_RESULTS)/6_final.v

# Registers that the patch is meant to change
ECO_EXPECT := '*compare*' 'u_back.g_lane[*].u_filter.lit[*]'

# The patched file list: the released one, with the sources taken from ECO_SRC
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# The release's layout flow already has a target eco, its timing ECO, so the whole
# functional ECO goes by eco-all.
.PHONY: eco-all eco-synth eco-cones eco-layout eco-edit eco-route eco-final eco-except

eco-all:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout

# Synthesis with the release's script, libraries and options
eco-synth:
	@test -d $(ECO_SRC)/rtl || { echo "eco-synth: no patched sources in $(ECO_SRC) (make eco-src)"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# Changed registers and their cones, as an edit for the layout
ECO_CONES := $(ECO_WORK)/eco_cones.tcl
ECO_LEFS = $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(SRAM_LEF)

eco-cones:
	@test -f $(ECO_NETLIST) || { echo "eco-cones: no netlist $(ECO_NETLIST) (make eco-synth)"; exit 1; }
	mkdir -p $(ECO_WORK)
	python3 scripts/eco_cones.py --old $(ECO_BASE_NETLIST) --new $(ECO_NETLIST) --lef $(ECO_LEFS) \
	  --liberty $(ASAP7_CELL_LIBS) $(addprefix --expect ,$(ECO_EXPECT)) --layout $(ECO_BASE_LAYOUT_NETLIST) \
	  --tcl $(ECO_CONES) \
	  --report $(ECO_WORK)/eco_cones.txt

# The setup repair of laypnr moves cells along late paths unless told not to, and the ECO
# holds every cell that it does not change.
ECO_SETUP_OPTIONS := -skip_cell_moves

# The ECO sessions work on a copy of the release's routed database, in a work folder of
# their own, so the final stage writes the ECO's DEF, GDS and netlist there.
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  WORK_HOME=$(ECO_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  ECO_HOLD_OPTIONS="$(LAYOUT_ECO_HOLD_OPTIONS)" \
  ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" \
  ECO_CONES=$(ECO_CONES)

eco-layout: eco-cones
	$(MAKE) --no-print-directory eco-edit
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-final

# Cones, sweep, placement, scan, clocks and global routes (5_5_eco_grt.odb). The session
# writes through a pipe, so its databases tell whether it finished.
eco-edit:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_WORK)/objects $(ECO_WORK)/final
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE_RESULTS)/5_route.odb $(ECO_RESULTS)/5_5_eco_start.odb
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_BASE_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco_function.tcl RUN_LOG_NAME_STEM=5_5_eco_function
	@test -f $(ECO_RESULTS)/5_5_eco_grt.odb || { echo "eco-edit: the session did not finish"; exit 1; }

# Detailed route, repair and checks (5_route.odb), restartable from 5_5_eco_grt.odb
eco-route:
	rm -f $(ECO_RESULTS)/5_6_* $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route
	@test -f $(ECO_RESULTS)/5_route.odb || { echo "eco-route: the session did not finish"; exit 1; }

# Final stage of the ECO variant: fill, reports, DEF, netlist and GDS, then the reserved
# tracks on the final DEF and the frozen table's except list against the run
eco-final:
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	mkdir -p $(ECO_WORK)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb \
	  $(ECO_RESULTS)/6_final.v $(ECO_WORK)/final/
	$(call m7_tracks,$(ECO_WORK)/checks/m7_tracks.txt,$(ECO_WORK)/final/6_final.def,)
	python3 scripts/eco_except.py --check $(ECO_EXCEPT_LISTS)

# The except list names the run's new registers and swept gates. eco-except writes it into
# the sign-off configuration, between its two marker comments.
ECO_TOML ?= signoff/shadow_sampler_eco.toml
ECO_EXCEPT_LISTS = --toml $(ECO_TOML) --registers $(ECO_REPORTS)/eco_registers_added.txt \
  --swept $(ECO_REPORTS)/eco_cells_swept.txt

eco-except:
	python3 scripts/eco_except.py $(ECO_EXCEPT_LISTS)
