# Layout settings of the shadow sampler (OpenROAD-flow-scripts, asap7)

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = shadow_sampler
export DESIGN_NICKNAME = shadow_sampler
export PLATFORM = asap7

# Netlist and constraints
SYNTH_DIR ?= $(PROJECT_DIR)/build/synth
export SYNTH_NETLIST_FILES ?= $(SYNTH_DIR)/shadow_sampler.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/shadow_sampler_func.sdc

# Cells and corners
# LVT is the base Vt. Steps that read one corner only take the slow one.
export ASAP7_USE_VT = LVT SLVT

# Besides the platform's exclusions, DFFHQx4 is barred because it has no scan twin, and
# RVT cells because they serve only as the port driver of the constraints. The platform
# sets this list after the design's settings are read, so ours overrides it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
export CORNER = WC
export SRAM_MACRO ?= fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib
# The constraints drive the inputs from an RVT buffer, so that library is read at both
# corners and its cells are barred.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
  $(ADDITIONAL_LIBS)

# Floorplan
# The outline is 1.3 wide to 1 high with the core at 46% of cells and macros after the
# first synthesis. Both areas lie on the row and site grid (0.27 and 0.054 um).
export DIE_AREA = 0 0 189.864 146.070
export CORE_AREA = 2.16 2.16 187.704 143.910
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pads.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Times are in ps on this platform. Sign-off times hold at the fast corner with the 10 ps
# uncertainty of the constraints already in, so the repair keeps only 5 ps for the change
# from estimated to extracted wires.
export HOLD_SLACK_MARGIN = 5

# Routing
# Filler and decap cells go in before detailed routing, so that no cell lands under a
# finished wire.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill_cells.tcl

# ECO
# The ECO times extracted wires, so its hold margin only covers the rerouted nets.
export ECO_HOLD_MARGIN = 2

# Final reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/upper_layers.tcl
