# Floorplan of the grade: 1.0's, with the constraints read again after the scan swap

source [file join [file dirname [info script]] floorplan.tcl]

# The swap replaces the flops that the crossing exceptions name, and the stage would
# write its constraints without them. At 833 ps the nearest edges of the two clocks are
# 2 ps apart, so placement would time the commit crossing against those 2 ps.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
