# Reset assertion through the synchronizers to the gated handshake outputs, at SS

set report [open $::env(RESET_REPORT) w]
proc line {text} {
  puts $::report $text
  puts $text
}

source [file join [file dirname [info script]] read_signoff_timing.tcl]

# The synchronizer output falls through the clear arc of its flops, which timing skips
# unless told.
set ::sta_preset_clear_arcs_enabled 1

set failed 0
foreach {reset outputs} {
  rst_n {frag_ready[0] frag_ready[1] fill_ready res_valid[0] res_valid[1] miss_valid}
  ring_rst_n {ring_out_valid}
} {
  foreach output $outputs {
    set paths [find_timing_paths -path_delay max -from [get_ports $reset] -to [get_ports $output]]
    if {[llength $paths] == 0} {
      line [format "FAIL  %-11s to %-15s no path" $reset $output]
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1000.0}]
    set arrival [expr {[get_property $path arrival] * 1000.0}]
    set verdict PASS
    if {$slack < 0} {
      set verdict FAIL
      incr failed
    }
    line [format "%s  %-11s to %-15s arrival %7.1f ps, slack %+8.1f ps" $verdict $reset $output $arrival $slack]
  }
}

if {$failed} {
  line "RESET PATHS FAIL: $failed of 7"
} else {
  line "RESET PATHS PASS"
}
close $report
