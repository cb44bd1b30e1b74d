# Floorplan with the constraints read again after the scan swap

source [file join [file dirname [info script]] floorplan.tcl]

# The swap replaces the flops that the crossing exceptions name, and the stage would
# write its constraints without them. Placement would then time the commit crossing
# against the nearest edges of the two clocks (2 ps apart at 833 ps).
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
