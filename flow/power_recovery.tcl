# Hold repair options and power recovery at global route

source [file join [file dirname [info script]] hold_repair.tcl]

# The stock helper reports power with both corners loaded, which stops the stage, so the
# recovery runs here without that report.
proc recover_power_helper {} {
  if {$::env(RECOVER_POWER) == 0} {
    return
  }
  report_tns
  report_wns
  report_design_area
  repair_timing -verbose -recover_power $::env(RECOVER_POWER) -setup_margin $::env(RECOVER_POWER_MARGIN)
  report_tns
  report_wns
  report_design_area
}
