# Layout runs: the stock flow of OpenROAD-flow-scripts on laypnr, from gatesyn's netlist

# The netlist and constraints are copied in as the flow's synthesis results, and -o keeps
# make from running the flow's own synthesis over them.

# Paths from the top of the checkout, as synthesis names them
LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LAYOUT_WORK ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/shadow_sampler.v)
LAYOUT_SDC ?= constraints/shadow_sampler_func.sdc
LAYOUT_THREADS ?= 8
LAYOUT_CONFIG ?= $(LAYOUT_ROOT)/flow/config.mk
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/shadow_sampler/base
LAYOUT_LOGS := $(LAYOUT_WORK)/logs/asap7/shadow_sampler/base

# Options of laypnr's own
# Its tree builder trades skew for slack unless -max_skew bounds it, which OpenROAD's does
# not, so the flow's clock tree arguments are the stock ones with the bound added. A bound
# of 3% of the core period keeps the port registers near the mean arrival and the hold
# repair small.
LAYOUT_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 30

# Its hold repair also pads ends that meet the margin and resizes cells around them, which
# on the routed block turned a repair of one end into 526 buffers and 451 resized cells.
# The ECO repairs only the ends below its margin.
LAYOUT_ECO_HOLD_OPTIONS := -hold_missed_only

# A configuration may give the repairs after the tree and after global routing the same
# option (LAYOUT_HOLD_OPTIONS = $(LAYOUT_ECO_HOLD_OPTIONS)); 1.0 and the grade leave it out.
LAYOUT_HOLD_OPTIONS ?=

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  ECO_HOLD_OPTIONS="$(LAYOUT_ECO_HOLD_OPTIONS)" \
  HOLD_REPAIR_OPTIONS="$(LAYOUT_HOLD_OPTIONS)" \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_RESULTS)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	cp $< $@

LAYOUT_INPUTS := $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route eco final layout-clean
floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) floorplan
	$(LAYOUT_FLOW) 2_floorplan.odb.def
	cp $(LAYOUT_RESULTS)/2_floorplan.odb.def $(LAYOUT_WORK)/shadow_sampler_floorplan.def

place: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) place
	$(LAYOUT_FLOW) 3_place.odb.def
	cp $(LAYOUT_RESULTS)/3_place.odb.def $(LAYOUT_WORK)/shadow_sampler_placed.def

# Clock tree and global route, each kept as a database of its own to restart from
cts: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) cts

grt: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) grt

route: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) route
	$(LAYOUT_FLOW) 5_route.odb.def
	cp $(LAYOUT_RESULTS)/5_route.odb.def $(LAYOUT_WORK)/shadow_sampler_routed.def

# Timing ECO on the router's database (5_3_fillcell.odb). It writes 5_route.odb, which the
# final stage takes, so the sequence is route, eco, final.
eco: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(LAYOUT_FLOW) 5_route.odb.def
	cp $(LAYOUT_RESULTS)/5_route.odb.def $(LAYOUT_WORK)/shadow_sampler_routed.def

# Sign-off reads the final DEF and GDS from build/layout/final/.
final: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) final
	mkdir -p $(LAYOUT_WORK)/final
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_final.odb \
	  $(LAYOUT_WORK)/final/

layout-clean:
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/objects $(LAYOUT_WORK)/reports

# Checks on the placed block: unconstrained endpoints, macros, supplies, and an SDC line
# that matches nothing. The session also writes the netlist for the equivalence check.
LAYOUT_PLACED_NETLIST := $(LAYOUT_RESULTS)/3_place.v

.PHONY: placed-checks
placed-checks:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks
	@if grep -E "not found|does nothing" $(LAYOUT_LOGS)/placed_checks.log; then \
	  echo "placed checks: a constraint matches nothing"; exit 1; fi
	@grep -q "placed checks: passed" $(LAYOUT_LOGS)/placed_checks.log

# Clock insertion delay and skew of the routed block, over every register and at the port
# registers, into the reports folder; CLOCK_REPORT_STAGE=4_cts or 5_1_grt reads that stage
CLOCK_REPORT_STAGE ?=

.PHONY: clock-report
clock-report:
	CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report$(if $(CLOCK_REPORT_STAGE),_$(CLOCK_REPORT_STAGE))
	@test -s $(LAYOUT_WORK)/reports/asap7/shadow_sampler/base/clock_report$(if $(CLOCK_REPORT_STAGE),_$(CLOCK_REPORT_STAGE)).txt

# Power by group of a layout stage at the typical corner from placement parasitics, with
# the clock gates of CLOCK_POWER_DUTIES open for their share of the workload's cycles, in
# a laypnr session (scripts/clock_power.tcl)
CLOCK_POWER_STAGE ?= 4_cts
CLOCK_POWER_DUTIES ?=
CLOCK_POWER_REPORT ?= $(LAYOUT_WORK)/reports/power_$(CLOCK_POWER_STAGE).txt
CLOCK_POWER_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_nldm_*.lib*) \
  $(SRAM_LIB)

.PHONY: clock-power
clock-power:
	mkdir -p $(dir $(CLOCK_POWER_REPORT))
	CLOCK_POWER_LIBS="$(CLOCK_POWER_LIBS)" CLOCK_POWER_DB=$(LAYOUT_RESULTS)/$(CLOCK_POWER_STAGE).odb \
	  CLOCK_POWER_DUTIES=$(CLOCK_POWER_DUTIES) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  timeout 900 laypnr -exit -threads 4 -no_splash scripts/clock_power.tcl > $(CLOCK_POWER_REPORT) 2>&1 \
	  || { tail -n 20 $(CLOCK_POWER_REPORT); exit 1; }
	@grep -E "^(Sequential|Combinational|Clock|Macro|Total) |FLW-096" $(CLOCK_POWER_REPORT)

# Worst setup and hold by class of endpoint at a stage before routing (4_cts or 5_1_grt),
# into the reports folder
CLASSES_STAGE ?= 4_cts

.PHONY: stage-classes
stage-classes:
	CLASSES_STAGE=$(CLASSES_STAGE) $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/stage_classes.tcl \
	  RUN_LOG_NAME_STEM=classes_$(CLASSES_STAGE)
	@cat $(LAYOUT_WORK)/reports/asap7/shadow_sampler/base/classes_$(CLASSES_STAGE).txt
