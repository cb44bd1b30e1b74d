# Layout settings of the split-SRAM build: the low-power build's, with sixteen 256 x 32 SRAMs

include $(dir $(lastword $(MAKEFILE_LIST)))low_power.mk

# SRAMs
export SRAM_MACRO = fakeram7_256x32

# Floorplan
# Four facing pairs a row, one bank a pair. The band between the rows keeps release 1.0's
# nominal height.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/split_macros.tcl
export SRAM_BAND = 22.464

# Clock tree
export POST_CTS_TCL = $(FLOW_DIR)/split_sram_post_cts.tcl
export SRAM_GATE_TAP_LEVELS = 1

# Global route
# The recovery leaves cells that no timed path passes: on the first routed layout it had
# taken the scan_en buffers down a size, and 34 scan enable pins saw 508 ps of slew at SS.
export RECOVER_POWER_TIMED_ONLY = 1
