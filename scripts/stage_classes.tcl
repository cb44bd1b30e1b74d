# Worst setup at the slow corner and hold at the fast one by class of endpoint, for a
# stage's database before routing

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLASSES_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Classes by the endpoint pin for the ends that the three-lane build's review named, then
# by the endpoint's instance, first match wins
set pin_classes {
  "SRAM address"               {*u_sram.u_macro*/addr_in*}
  "stall to front stage gates" {g_lane*u_stage_gate.u_icg/ENA}
  "tag table valid bits"       {u_back.g_table*entry_valid*}
  "miss key"                   {u_back.u_miss.key*}
}
set classes {
  "SRAM clock gate enables"    {*u_sram.u_macro_gate*}
  "held word gate enables"     {*u_held_gate*}
  "other clock gate enables"   {*_gate.u_icg}
  "SRAM inputs"                {*u_sram.u_macro}
  "cascade select"             {g_lane*u_cascade_select*}
  "coordinate transform"       {g_lane*u_coord_transform*}
  "footprint setup"            {g_lane*u_footprint_setup*}
  "input skid"                 {g_lane*u_input_skid*}
  "tag tables and lookup"      {u_back.g_t*}
  "bank scheduler"             {u_back.u_scheduler*}
  "miss handler"               {u_back.u_miss*}
  "read and held registers"    {u_back.u_buffer*}
  "crossbar"                   {u_back.g_lane*u_crossbar*}
  "filter and blend"           {u_back.g_lane*u_filter* u_back.g_lane*u_blend*}
  "result queue"               {u_back.g_lane*u_queue*}
  "configuration"              {u_commit* u_ring_node* u_core_reset* u_ring_reset*}
}

proc class_of {name pin} {
  foreach {label patterns} $::pin_classes {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        return $label
      }
    }
  }
  foreach {label patterns} $::classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $label
      }
    }
  }
  return "other"
}

# Every endpoint's worst path, grouped
set report [open $::env(REPORTS_DIR)/classes_$stage.txt w]
puts $report [format "%-28s %8s %10s %8s %10s" class ends setup_ps ends hold_ps]
foreach {kind corner} {max slow min fast} {
  set worst($kind) {}
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 200]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set inst [get_cells -quiet -of_objects $pin]
    set name [expr {$inst eq "" ? "port [get_full_name $pin]" : [get_full_name $inst]}]
    set label [expr {$inst eq "" ? "ports" : [class_of $name [get_full_name $pin]]}]
    set slack [get_property $path slack]
    dict lappend worst($kind) $label $slack
    if {![info exists worst_path($kind,$label)] || $slack < [lindex $worst_path($kind,$label) 0]} {
      set worst_path($kind,$label) [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name $pin]]
    }
  }
}
set labels [lsort -unique [concat [dict keys $worst(max)] [dict keys $worst(min)]]]
foreach label $labels {
  set fields {}
  foreach kind {max min} {
    if {[dict exists $worst($kind) $label]} {
      set values [dict get $worst($kind) $label]
      lappend fields [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]]
    } else {
      lappend fields 0 -
    }
  }
  puts $report [format "%-28s %8s %10s %8s %10s" $label {*}$fields]
}
puts $report "Ends with less than 200 ps of slack, by class; slacks in ps."
puts $report ""
puts $report "Worst path of each class"
foreach kind {max min} {
  foreach label $labels {
    if {[info exists worst_path($kind,$label)]} {
      lassign $worst_path($kind,$label) slack from to
      puts $report [format "%-5s %-28s %8.1f  %s -> %s" [expr {$kind eq "max" ? "setup" : "hold"}] $label \
        $slack $from $to]
    }
  }
}
close $report
