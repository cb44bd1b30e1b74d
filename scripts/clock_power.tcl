# Power of a layout stage at the typical corner, by group, from placement parasitics
#
# The clocks run at their periods and every other pin takes the timer's default activity,
# except the enables of the clock gates named in CLOCK_POWER_DUTIES, which take the share
# of cycles in which the bench's workload opens them. The estimate is meant for comparing
# stages and builds, not for the goals, which sign-off judges on the routed block.

foreach library $::env(CLOCK_POWER_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_POWER_DB)

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Gate enables: one line per gate pattern, with the share of cycles it is open
set annotated 0
if {$::env(CLOCK_POWER_DUTIES) ne ""} {
  set duties [open $::env(CLOCK_POWER_DUTIES)]
  while {[gets $duties line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line pattern duty
    set pins [get_pins -quiet -hierarchical $pattern/ENA]
    if {[llength $pins] == 0} {
      utl::error FLW 960 "No clock gate enable matches $pattern."
    }
    foreach pin $pins {
      set_power_activity -pins $pin -activity [expr {2.0 * $duty * (1.0 - $duty)}] -duty $duty
      incr annotated
    }
  }
  close $duties
}
utl::info FLW 961 "Clock gate enables set from the workload: $annotated."

report_power
set clock_buffers 0
set clock_gates 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} {
    incr clock_gates
  } elseif {[string match clkbuf* [get_full_name $inst]]} {
    incr clock_buffers
  }
}
utl::info FLW 962 "Clock buffers $clock_buffers, clock gates $clock_gates."
