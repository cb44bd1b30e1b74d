# Layout settings of the low-power build: release 1.0's, with the build's own changes below

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_sdc.tcl

# Global route
# Once setup and hold are repaired, logic cells with 60 ps of setup slack at their output
# move from SLVT to LVT and then one size down, as long as every path keeps 10 ps for the
# step from global routes to extracted wires, which gained 11 to 15 ps on earlier layouts
# of this block.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/power_recovery.tcl
export RECOVER_POWER = 100
export RECOVER_POWER_SLACK = 60
export RECOVER_POWER_MARGIN = 10

# Clock tree
# Each SRAM's clock gate stands beside the macro's clock pin, one halo from its edge, with
# the drive that 1.0's leaf buffer had there.
export PRE_CTS_TCL = $(FLOW_DIR)/macro_gates.tcl
export SRAM_GATE_GAP = $(MACRO_ROWS_HALO_X)
export SRAM_GATE_CELL = ICGx5_ASAP7_75t_L
# The repair after the tree also times the reset's assertion through the synchronizers
# to the handshake outputs, which the power recovery at global route would otherwise slow.
export POST_CTS_TCL = $(FLOW_DIR)/low_power_post_cts.tcl

# ECO
# With the repairs before routing padding only the ends that miss, 2 ps left a scan input's
# hold 0.5 ps short at sign-off on the derivative, so the ECO keeps 5 ps, as there.
export ECO_HOLD_MARGIN = 5
