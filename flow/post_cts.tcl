# Timing repair once the clock tree is built

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

# The constraints switch to propagated clocks when clock_tree_built is set. The flow has
# dropped its SDC path by this stage, so the copy that it took at the start is read again.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
