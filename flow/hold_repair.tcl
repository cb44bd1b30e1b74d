# Extra options of the flow's timing repairs

# The repairs after the tree and after global routing take HOLD_REPAIR_OPTIONS as well,
# where a configuration sets them.
if {[info exists ::env(HOLD_REPAIR_OPTIONS)] && $::env(HOLD_REPAIR_OPTIONS) ne ""
    && [info commands repair_timing_helper_stock] eq ""} {
  rename repair_timing_helper repair_timing_helper_stock
  proc repair_timing_helper {args} {
    repair_timing_helper_stock {*}$args {*}$::env(HOLD_REPAIR_OPTIONS)
  }
}
