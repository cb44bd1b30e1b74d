# Layout settings of the 1.2 GHz grade: release 1.0's, with the grade's own changes below

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_sdc.tcl
