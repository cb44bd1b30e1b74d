# Worst setup and hold through the nets that an ECO added or rewired, timed from a sign-off
# run's own layout, parasitics and effective constraints

source [file join [file dirname [info script]] read_signoff_timing.tcl]

set report [open $::env(ECO_PATHS_REPORT) w]
set names {}
set handle [open $::env(ECO_PATHS_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  if {[llength [get_nets -quiet $name]]} {
    lappend names $name
  }
}
close $handle
if {![llength $names]} {
  puts $report "ECO PATHS FAIL: none of the listed nets is in the layout"
  close $report
  exit 1
}

# Worst slack through each net, then the worst path through any of them
puts $report "net setup_ns hold_ns"
foreach name $names {
  set net [get_nets $name]
  set setup [get_property [lindex [find_timing_paths -through $net -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $net -path_delay min] 0] slack]
  puts $report "$name $setup $hold"
}
foreach delay {max min} {
  set path [lindex [find_timing_paths -through [get_nets $names] -path_delay $delay] 0]
  puts $report "worst $delay [get_property $path slack] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
puts $report "ECO PATHS DONE"
close $report
