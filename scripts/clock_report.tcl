# Clock insertion delay and skew of the routed block, over every register and at the port registers
source $::env(SCRIPTS_DIR)/load.tcl

# CLOCK_REPORT_STAGE reads an earlier stage (4_cts or 5_1_grt) with the flow's estimated
# parasitics instead.
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] && $::env(CLOCK_REPORT_STAGE) ne "" ?
  $::env(CLOCK_REPORT_STAGE) : "6_final"}]
if {$stage eq "6_final"} {
  load_design 6_final.odb 6_final.sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set report_file $::env(REPORTS_DIR)/clock_report.txt
} else {
  load_design $stage.odb $stage.sdc
  estimate_parasitics [expr {[string match 5_* $stage] ? "-global_routing" : "-placement"}]
  set report_file $::env(REPORTS_DIR)/clock_report_$stage.txt
}
set_propagated_clock [all_clocks]

# Port registers
# A register is a port register when a data input reaches its data pin, or its output
# reaches an output, through logic alone. Scan and reset ports are left out.
set data_inputs [get_ports {frag_data* frag_valid* res_ready* fill_data* fill_valid miss_ready ring_in_*}]
set data_outputs [get_ports {frag_ready* res_data* res_valid* fill_ready miss_data* miss_valid ring_out_*}]
set port_cells {}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

# Arrivals at the clock pins of the registers and of the SRAMs, late at the slow corner and
# early at the fast one
set report [open $report_file w]
puts $report [format "%-9s %-10s %-6s %7s %9s %9s %9s %9s" clock registers arrival pins min_ps max_ps mean_ps skew_ps]
foreach clock {clk ring_clk} {
  foreach kind {late early} {
    set property [expr {$kind eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
    foreach set {all port sram} {
      set values {}
      set pins [expr {$set eq "sram" ? [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name=~fakeram*"] -filter "name==clk"]
        : [get_pins -hierarchical */CLK -filter "is_register_clock==1"]}]
      foreach pin $pins {
        if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
          continue
        }
        if {$set eq "port" && ![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
          continue
        }
        lappend values [get_property $pin $property]
      }
      if {[llength $values] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-9s %-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $set $kind \
        [llength $values] $low $high $mean [expr {$high - $low}]]
    }
  }
}

# Clock pins of the SRAM gates, which the tree may reach from an upper net
set gate_pins [get_pins -quiet -hierarchical *u_macro_gate.u_icg/CLK]
if {[llength $gate_pins]} {
  set slews [lmap pin $gate_pins {get_property $pin slew_max}]
  puts $report [format "SRAM gate clock pins: %d, largest slew %.1f ps" [llength $gate_pins] \
    [tcl::mathfunc::max {*}$slews]]
}
close $report
puts [exec cat $report_file]
