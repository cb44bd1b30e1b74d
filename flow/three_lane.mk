# Layout settings of the three-lane derivative: the low-power build's, with the build's own
# outline, pins and floorplan below

include $(dir $(lastword $(MAKEFILE_LIST)))low_power.mk

# Floorplan
# 1.3 wide to 1 high with the core at 46% of the first three-lane synthesis (14,346 um2 of
# cells and SRAMs), on the row and site grid, and 1.0's 2.16 um pin margin
export DIE_AREA = 0 0 206.334 158.76
export CORE_AREA = 2.16 2.16 204.174 156.6
# The SRAM rows keep 1.0's east strip for the shared back end, which does not grow with
# the lane count, and the west strip takes the third lane's front.
export SRAM_EAST_STRIP = 42.68

# Clock tree
# As in the split-SRAM build, each SRAM gate's clock pin moves one buffer up the tree once
# it is built, so that the macro clock arrives near the registers that drive its inputs.
export POST_CTS_TCL = $(FLOW_DIR)/split_sram_post_cts.tcl
export SRAM_GATE_TAP_LEVELS ?= 1

# Global route
# The power recovery leaves alone the cells that no timed path passes, such as the
# scan_en buffers.
export RECOVER_POWER_TIMED_ONLY = 1
