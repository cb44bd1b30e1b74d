# Timing repair once the clock tree is built, with the SRAM clock gates tapped higher and
# the reset's clear and set arcs timed

source [file join [file dirname [info script]] sram_gate_taps.tcl]
source [file join [file dirname [info script]] low_power_post_cts.tcl]
