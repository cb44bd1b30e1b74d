# Layout settings of the compact derivative: release 1.0's, with the derivative's own
# changes below

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# 80% of 1.0's area at 1.3 to 1, on the row and site grid (0.27 and 0.054 um)
export DIE_AREA = 0 0 169.506 130.410
export CORE_AREA = 2.16 2.16 167.346 128.250
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_sdc.tcl

# The band between the SRAM rows carries the hottest wiring of the block, so the snap of
# the rows may not take it below its nominal height (the north strip gives the step).
export SRAM_BAND_KEEP = 1

# Spare cells, placed and fixed once the taps are in
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_CLUSTERS = 42

# Placement
export PLACE_DENSITY = 0.68

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hold_repair.tcl

# ECO
# Sign-off counts the port budgets from the register nearest the mean clock arrival, and
# the flow's timing put a scan input's hold 3 ps better than sign-off did, so the ECO of
# the derivative keeps 5 ps at every end.
export ECO_HOLD_MARGIN = 5
