# Timing repair once the clock tree is built, with the reset's clear and set arcs timed

source [file join [file dirname [info script]] reset_arcs.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
