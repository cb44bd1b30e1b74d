# Functional ECO on the routed block: detailed route, repair of the ends below the margins,
# fill and checks

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
load_design 5_5_eco_grt.odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc eco_read {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
proc eco_route {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  if {[file size $report] > 0} {
    write_db $::env(RESULTS_DIR)/5_6_eco_failed.odb
    utl::error FLW 1030 "Detailed route left violations, see $report."
  }
}

set start [dict create]
foreach line [split [string trim [eco_read $::env(REPORTS_DIR)/eco_start_cells.txt]] \n] {
  dict set start [lindex $line 0] [lrange $line 1 end]
}

eco_route $::env(REPORTS_DIR)/5_6_eco_drc.rpt
write_db $::env(RESULTS_DIR)/5_6_eco_routed.odb
set timing [eco_read $::env(REPORTS_DIR)/eco_timing.txt]
lappend timing routed [eco_timing routed $::env(RESULTS_DIR)/5_6_eco_routed.spef]
set rerouted [eco_read $::env(REPORTS_DIR)/eco_nets_rerouted.txt]

# Repair only where setup misses 0 or hold misses its margin
set routed [dict get $timing routed]
set setup_miss [expr {min([dict get $routed setup_slow], [dict get $routed setup_fast]) < 0}]
set hold_miss [expr {min([dict get $routed hold_slow], [dict get $routed hold_fast]) < $::env(ECO_HOLD_MARGIN)}]
set repaired {}
set lost_fillers {}
if {$setup_miss || $hold_miss} {
  set cells_before [eco_cell_states $block]
  set nets_before [eco_net_states $block]
  set fillers [eco_take_fillers $block]
  global_route -start_incremental
  eco_hold_start_cells $block $start 1
  if {$setup_miss} {
    eco_repair_setup
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS) -verbose
  }
  eco_hold_start_cells $block $start 0
  eco_name_new_cells $block $start
  set repaired [eco_changed_cells $block $cells_before]
  eco_place $block $repaired
  set repaired_names [lmap inst $repaired {$inst getName}]
  set lost_fillers [eco_return_fillers $block $fillers $repaired eco_refill_]
  global_connect
  lappend rerouted {*}[eco_release_wires $block $cells_before $nets_before]
  global_route -end_incremental
  eco_route $::env(REPORTS_DIR)/5_6_eco_repair_drc.rpt
  lappend timing repaired [eco_timing repaired $::env(RESULTS_DIR)/5_6_eco_repaired.spef]
  eco_write_list $::env(REPORTS_DIR)/eco_cells_repaired.txt $repaired_names
}
set rerouted [lsort -unique $rerouted]

# Reserved tracks: the obstructions as they were, and no wire over them
# Every net is checked, because the router also moves the wires of nets next to the ones
# that it routes again.
set obstructions [eco_m7_obstructions $block]
if {$obstructions ne [string trim [eco_read $::env(REPORTS_DIR)/eco_m7_obstructions.txt]]} {
  utl::error FLW 1031 "The M7 obstructions of the reserved tracks changed."
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend nets [$net getName]
  }
}
set faults [eco_m7_faults $block $nets $obstructions]
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  utl::error FLW 1032 "[llength $faults] wire shapes lie on reserved M7 tracks."
}
utl::info FLW 1033 "M7: [llength $obstructions] reserved tracks kept, no wire of the [llength $nets] nets on them."

# Start cells: only the swept gates and fillers are gone, and no other cell has moved or
# changed its master.
set faults [eco_start_faults $block $start [eco_read $::env(REPORTS_DIR)/eco_cells_swept.txt]]
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  utl::error FLW 1034 "[llength $faults] start cells changed beyond the sweep."
}

# New scan links: no new flop at a chain's end, and the hold at the fast corner of every link
# that joins two clock leaves
set new_flops [dict create]
foreach name [eco_read_list $::env(REPORTS_DIR)/eco_registers_added.txt] {
  dict set new_flops $name 1
}
set links {}
foreach chain [eco_scan_chains $block] {
  lassign $chain index clock order
  foreach end [list [lindex $order 0] [lindex $order end]] {
    if {[dict exists $new_flops [$end getName]]} {
      utl::error FLW 1035 "New flop [$end getName] is at an end of chain $index."
    }
  }
  for {set position 1} {$position < [llength $order]} {incr position} {
    set from [lindex $order [expr {$position - 1}]]
    set to [lindex $order $position]
    if {[dict exists $new_flops [$from getName]] || [dict exists $new_flops [$to getName]]} {
      lappend links [list $index $from $to]
    }
  }
}
set handle [open $::env(REPORTS_DIR)/eco_scan_links.txt w]
set across 0
set across_hold ""
set worst_hold ""
foreach link $links {
  lassign $link index from to
  set from_leaf [[[$from findITerm CLK] getNet] getName]
  set to_leaf [[[$to findITerm CLK] getNet] getName]
  set hold ""
  foreach end [find_timing_paths -to [get_pins "[$to getName]/SI"] -path_delay min -corner fast] {
    set hold [get_property $end slack]
  }
  if {$hold eq ""} {
    utl::error FLW 1036 "No hold path ends at [$to getName]/SI."
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
  set shared [expr {$from_leaf eq $to_leaf}]
  if {!$shared} {
    incr across
    if {$across_hold eq "" || $hold < $across_hold} {
      set across_hold $hold
    }
  }
  puts $handle [format "chain %2d %-60s -> %-60s %-6s hold fast %7.2f ps" $index [$from getName] \
    [$to getName] [expr {$shared ? "leaf" : "across"}] $hold]
}
close $handle
set scan_links [format "new scan links %d, worst hold at the fast corner %.2f ps; across leaves %d" \
  [llength $links] $worst_hold $across]
if {$across > 0} {
  append scan_links [format ", worst hold of those %.2f ps" $across_hold]
}
utl::info FLW 1037 $scan_links

# Chains, supplies, placement and the routed database
eco_write_chains $block $::env(REPORTS_DIR)/scan_chains.txt
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb

# Figures against the release
set added {}
set added_fillers {}
set moved {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    if {[[$inst getMaster] isFiller]} {
      lappend added_fillers $name
    } else {
      lappend added $name
    }
    continue
  }
  lassign [dict get $start $name] master x y orient
  lassign [eco_cell_state $inst] new_master new_x new_y new_orient
  if {$master ne $new_master} {
    lappend resized $name
  }
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    lappend moved $name
  }
}
set removed {}
dict for {name state} $start {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}
set lost_fillers [lsort -unique [concat [eco_read $::env(REPORTS_DIR)/eco_fillers_removed.txt] $lost_fillers]]
eco_write_list $::env(REPORTS_DIR)/eco_cells_added.txt $added
eco_write_list $::env(REPORTS_DIR)/eco_fillers_added.txt $added_fillers
eco_write_list $::env(REPORTS_DIR)/eco_cells_removed.txt $removed
eco_write_list $::env(REPORTS_DIR)/eco_fillers_removed.txt $lost_fillers
eco_write_list $::env(REPORTS_DIR)/eco_cells_moved.txt $moved
eco_write_list $::env(REPORTS_DIR)/eco_cells_resized.txt $resized
eco_write_list $::env(REPORTS_DIR)/eco_nets_rerouted.txt $rerouted

set figures [open $::env(REPORTS_DIR)/eco_figures.txt w]
puts -nonewline $figures [eco_read $::env(REPORTS_DIR)/eco_edit_figures.txt]
puts $figures "cells added [llength $added], fillers added [llength $added_fillers]"
puts $figures "cells removed [llength $removed], of them gates swept\
  [llength [eco_read $::env(REPORTS_DIR)/eco_cells_swept.txt]] and fillers [llength $lost_fillers]"
puts $figures "cells moved [llength $moved], resized [llength $resized]"
puts $figures "cells changed by the repair [llength $repaired]"
puts $figures "nets rerouted [llength $rerouted]"
puts $figures $scan_links
foreach {label values} $timing {
  puts $figures [format "%-8s setup slow %8.2f fast %8.2f  hold slow %8.2f fast %8.2f  lit setup slow %8.2f fast %8.2f ps" \
    $label [dict get $values setup_slow] [dict get $values setup_fast] [dict get $values hold_slow] \
    [dict get $values hold_fast] [dict get $values lit_slow] [dict get $values lit_fast]]
}
close $figures
puts [eco_read $::env(REPORTS_DIR)/eco_figures.txt]
