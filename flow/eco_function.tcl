# Functional ECO on the routed block: new cones and flops, sweep, placement, scan and clocks

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
load_design 5_5_eco_start.odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set timing_before [eco_timing start $::env(RESULTS_DIR)/5_5_eco_start.spef]
set cells_before [eco_cell_states $block]
set nets_before [eco_net_states $block]
set obstructions_before [eco_m7_obstructions $block]
set handle [open $::env(REPORTS_DIR)/eco_start_cells.txt w]
foreach inst [$block getInsts] {
  puts $handle [list [$inst getName] {*}[eco_cell_state $inst]]
}
close $handle
set handle [open $::env(REPORTS_DIR)/eco_m7_obstructions.txt w]
puts $handle $obstructions_before
close $handle
source $::env(ECO_CONES)

# Room in the rows
set fillers [eco_take_fillers $block]
global_route -start_incremental

# Nets and cells of the cones
# The database keeps the brackets of flattened names escaped, as the netlist reader wrote
# them, so names from the patched netlist are looked up and created in that form.
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc eco_find {block name} {
  set inst [$block findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 1010 "Net $name is in the layout already."
  }
  odb::dbNet_create $block $name
}
proc eco_create {block name master} {
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1011 "Cell $name is in the layout already."
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 1012 "No master $master for $name."
  }
  return [odb::dbInst_create $block $cell $name]
}
set new_cells {}
foreach cell $eco_cells {
  lappend new_cells [eco_create $block {*}$cell]
}

# The net behind a reference of the edit: a new net, a pin of a register or macro, or a
# port. Input ports have a buffer after them, whose output the cones take.
set ties 0
proc eco_net {block ref} {
  lassign $ref kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set inst [eco_find $block $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1013 "No cell $name in the layout."
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
        set net [[[lindex $loads 0] findITerm Y] getNet]
      }
    }
    constant {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [eco_create $block "eco_tie_[incr ::ties]" $master]
      lappend ::new_cells $tie
      set net [odb::dbNet_create $block "eco_tie_$::ties"]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 1014 "No net for $ref."
  }
  return $net
}
foreach connection $eco_pins {
  lassign $connection name pin ref
  [[$block findInst $name] findITerm $pin] connect [eco_net $block $ref]
}

# New registers as scan flops, the SDFH of the same drive and Vt
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master clock d_ref qn_net
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    utl::error FLW 1015 "New register $name is a $master, which has no scan twin."
  }
  set inst [eco_create $block [eco_db_name $name] SDFHx${drive}_ASAP7_75t_$vt]
  [$inst findITerm D] connect [eco_net $block $d_ref]
  if {$qn_net eq ""} {
    set qn_net "eco_qn_[llength $new_flops]"
    odb::dbNet_create $block $qn_net
  }
  [$inst findITerm QN] connect [$block findNet $qn_net]
  lappend new_flops [list $inst $clock]
  lappend new_cells $inst
}

# Changed registers take their new cones.
set dead {}
foreach register $eco_registers {
  lassign $register name d_ref
  set inst [eco_find $block $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1016 "No register $name in the layout."
  }
  set d [$inst findITerm D]
  set old [$d getNet]
  $d disconnect
  $d connect [eco_net $block $d_ref]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend dead [[$iterm getInst] getName]
      }
    }
  }
}

# Sweep of the gates left without loads, back through their inputs. Registers, clock
# gates, macros, port buffers and cells under dont_touch stay.
proc eco_keeps {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}
proc eco_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} {
        return 0
      }
    }
  }
  return 1
}
set swept {}
while {[llength $dead] > 0} {
  set inst [$block findInst [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$inst eq "NULL" || [eco_keeps $inst] || ![eco_unloaded $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net [lsort -unique $inputs] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend dead [[$iterm getInst] getName]
      }
    }
  }
}
utl::info FLW 1017 "Swept [llength $swept] gates left without loads."

# First positions: each new cell goes to the mean of the nets that it joins, each net at the
# mean of its other pins, with the unchanged cells as anchors.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set die [$block getDieArea]
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] [list [expr {([$die xMin] + [$die xMax]) / 2}] \
    [expr {([$die yMin] + [$die yMax]) / 2}]]
}
proc eco_spread {new_cells is_new position rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $new_cells {
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set points {}
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner eq $inst} {
            continue
          }
          if {[dict exists $is_new [$owner getName]]} {
            lappend points [dict get $position [$owner getName]]
          } else {
            lappend points [eco_center $owner]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend points [lrange [$bterm getFirstPinLocation] 1 2]
        }
        if {[llength $points] == 0} {
          continue
        }
        set share [expr {1.0 / [llength $points]}]
        foreach point $points {
          set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
          set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
        }
        set weight [expr {$weight + 1.0}]
      }
      if {$weight > 0} {
        dict set position [$inst getName] [list [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}]]
      }
    }
  }
  return $position
}
set position [eco_spread $new_cells $is_new $position 30]

# Clock of each new flop: the nearest leaf net below its source in the patched netlist,
# through the tree's buffers and never through a clock gate or an odd count of inverters
proc eco_clock_leaves {net} {
  set leaves {}
  set front [list [list $net 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry current inverted
      set sinks 0
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm D] ne "NULL"} {
          incr sinks
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {[string match *INV $kind] ? !$inverted : $inverted}]]
          }
        }
      }
      if {$sinks > 0 && !$inverted} {
        lappend leaves $current
      }
    }
    set front $next
  }
  return $leaves
}
proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc eco_leaf_distance {net point {self ""}} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![$iterm isOutputSignal] && [$iterm getInst] ne $self} {
      set distance [eco_distance $point [eco_center [$iterm getInst]]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  return $nearest
}

set leaf_of [dict create]
set domain_of [dict create]
foreach entry $new_flops {
  lassign $entry inst clock
  lassign $clock kind name pin
  if {$kind eq "port"} {
    set source [[$block findBTerm $name] getNet]
    set domain $name
  } else {
    set gate [eco_find $block $name]
    if {$gate eq "NULL"} {
      utl::error FLW 1018 "No clock gate $name for [$inst getName]."
    }
    set source [[$gate findITerm $pin] getNet]
    set domain ""
    set net [[$gate findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $domain eq "" && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set domain [[lindex [$net getBTerms] 0] getName]
        break
      }
      set upstream "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
          set upstream [[[$iterm getInst] findITerm A] getNet]
        }
      }
      set net $upstream
    }
  }
  if {$domain ni {clk ring_clk}} {
    utl::error FLW 1019 "New flop [$inst getName] has no clock from clk or ring_clk."
  }
  set here [dict get $position [$inst getName]]
  set best ""
  foreach leaf [eco_clock_leaves $source] {
    set distance [eco_leaf_distance $leaf $here]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1020 "No clock leaf below $name for [$inst getName]."
  }
  [$inst findITerm CLK] connect $best
  dict set leaf_of [$inst getName] [$best getName]
  dict set domain_of [$inst getName] $domain
}

# The clock leaf pulls each new flop too.
set position [eco_spread $new_cells $is_new $position 30]
foreach inst $new_cells {
  $inst setLocation {*}[dict get $position [$inst getName]]
  $inst setPlacementStatus PLACED
}
eco_place $block $new_cells
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set leaf [[$inst findITerm CLK] getNet]
  utl::info FLW 1021 "[$inst getName]: clock leaf [$leaf getName],\
    [expr {[eco_leaf_distance $leaf [eco_center $inst] $inst] / 1000.0}] um from its nearest flop."
}

# Scan enable from the nearest scan flop's leaf of the scan_en tree, spare flops aside
set scan_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new $name]
      && ![string match spare_* $name]} {
    lappend scan_flops [list $inst {*}[eco_center $inst]]
  }
}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set here [eco_center $inst]
  set best ""
  foreach flop $scan_flops {
    set distance [eco_distance $here [lrange $flop 1 2]]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $flop 0]
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}

# Scan links: each new flop goes between two flops of a chain of its own clock, never first
# or last, so that no new flop meets a scan port and one that captures from the other domain
# never ends a chain. A link between two flops on the leaf that the new flop joins is taken
# whenever one exists, because a link across leaves loses about 15 ps of hold and may need a
# buffer. Among equals the least extra wire wins.
set chains [eco_scan_chains $block]
set across 0
foreach entry [lsort -index 0 [lmap entry $new_flops {list [[lindex $entry 0] getName] [lindex $entry 0]}]] {
  lassign $entry name inst
  set here [eco_center $inst]
  set leaf [dict get $leaf_of $name]
  set domain [dict get $domain_of $name]
  set best ""
  foreach chain $chains {
    lassign $chain index clock order
    if {$clock ne $domain} {
      continue
    }
    set previous_point [eco_center [lindex $order 0]]
    set previous_leaf [[[[lindex $order 0] findITerm CLK] getNet] getName]
    for {set link 1} {$link < [llength $order]} {incr link} {
      set next [lindex $order $link]
      set next_point [eco_center $next]
      set next_leaf [[[$next findITerm CLK] getNet] getName]
      set detour [expr {[eco_distance $previous_point $here] + [eco_distance $here $next_point] \
        - [eco_distance $previous_point $next_point]}]
      set shared [expr {$previous_leaf eq $leaf && $next_leaf eq $leaf}]
      if {$best eq "" || $shared > [lindex $best_cost 0] ||
          ($shared == [lindex $best_cost 0] && $detour < [lindex $best_cost 1])} {
        set best [list $index $link]
        set best_cost [list $shared $detour]
      }
      set previous_point $next_point
      set previous_leaf $next_leaf
    }
  }
  if {$best eq ""} {
    utl::error FLW 1022 "No chain of clock $domain for $name."
  }
  lassign $best index link
  set chain_at [lsearch -index 0 $chains $index]
  lassign [lindex $chains $chain_at] index clock order
  set next [lindex $order $link]
  set link_net [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $link_net
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  set order [linsert $order $link $inst]
  lset chains $chain_at [list $index $clock $order]
  if {![lindex $best_cost 0]} {
    incr across
  }
  utl::info FLW 1023 "$name: chain $index before [$next getName],\
    [expr {[lindex $best_cost 0] ? "on its own leaf" : "across leaves"}], [expr {[lindex $best_cost 1] / 1000.0}] um more wire."
}
set chained [eco_write_chains $block $::env(REPORTS_DIR)/scan_chains.txt]
utl::info FLW 1024 "Chains hold $chained scan flops; [expr {[llength $new_flops] - $across}] new flops sit\
  between two flops of their own leaf, $across next to another leaf."
eco_write_list $::env(REPORTS_DIR)/eco_registers_added.txt [lmap entry $new_flops {[lindex $entry 0] getName}]

# The constraints name registers by pattern, so they are read again now that the new ones
# are clocked.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# The crossing's exceptions reach the new staging bits only through these two patterns, so
# each must match the 816 pins of the release and the 4 of the compare bits.
set crossing_pins 820
foreach pattern {u_ring_node.staging*/CLK u_commit.pending*/D} {
  set count [llength [get_pins $pattern]]
  if {$count != $crossing_pins} {
    utl::error FLW 1028 "get_pins $pattern matches $count pins, not $crossing_pins."
  }
  utl::info FLW 1029 "get_pins $pattern matches $count pins."
}

# Slew, load, fanout and setup of the new cells
# The patched netlist leaves the buffering of high fanout to layout, as synthesis did for
# the release, and the cones now load the nets that they read on top of their old loads.
eco_hold_start_cells $block $cells_before 1
estimate_parasitics -placement
repair_design
eco_repair_setup
set cone_cells [llength $new_cells]
set new_cells [lmap name [eco_name_new_cells $block $cells_before] {$block findInst $name}]
eco_place $block $new_cells
eco_hold_start_cells $block $cells_before 0
write_db $::env(RESULTS_DIR)/5_5_eco_placed.odb

# Fillers back, wires of the changed nets out, global routes
set changed [eco_changed_cells $block $cells_before]
set lost_fillers [eco_return_fillers $block $fillers $changed eco_fill_]
global_connect
set rerouted [eco_release_wires $block $cells_before $nets_before]
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  utl::info FLW 1025 [format "ECO timing at global route, %s: setup %.2f ps, hold %.2f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Reserved tracks
if {[eco_m7_obstructions $block] ne $obstructions_before} {
  utl::error FLW 1026 "The M7 obstructions of the reserved tracks changed."
}

# Records for the route session and the sign-off configuration
set added {}
foreach inst $changed {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
eco_write_list $::env(REPORTS_DIR)/eco_cells_added.txt $added
eco_write_list $::env(REPORTS_DIR)/eco_cells_swept.txt $swept
eco_write_list $::env(REPORTS_DIR)/eco_fillers_removed.txt $lost_fillers
eco_write_list $::env(REPORTS_DIR)/eco_nets_rerouted.txt $rerouted
set handle [open $::env(REPORTS_DIR)/eco_timing.txt w]
puts $handle [list start $timing_before]
close $handle
set figures [open $::env(REPORTS_DIR)/eco_edit_figures.txt w]
puts $figures "cone cells and registers [expr {$cone_cells - $ties}], ties $ties,\
  repair buffers [expr {[llength $added] - $cone_cells}]"
puts $figures "gates swept [llength $swept], fillers removed [llength $lost_fillers]"
puts $figures "nets to route [llength $rerouted]"
close $figures
utl::info FLW 1027 "ECO edit: [llength $added] cells added, [llength $swept] gates swept,\
  [llength $lost_fillers] fillers removed, [llength $rerouted] nets to route."

write_db $::env(RESULTS_DIR)/5_5_eco_grt.odb
