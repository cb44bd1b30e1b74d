# Procedures shared by the functional ECO sessions

source [file join [file dirname [info script]] scan_setup.tcl]

# Timing on extracted wires at both corners
# The extraction annotates one corner only, so its SPEF is read back into each corner.
proc eco_timing {label spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set figures [dict create]
  foreach corner {slow fast} {
    dict set figures setup_$corner [worst_slack -max -corner $corner]
    dict set figures hold_$corner [worst_slack -min -corner $corner]
  }
  # Worst setup at the lit registers, whose cones the patch changes
  set lit [get_pins u_back.g_lane*.u_filter.lit*/D]
  foreach corner {slow fast} {
    set worst ""
    foreach end [find_timing_paths -to $lit -path_delay max -corner $corner -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      utl::error FLW 1005 "No timed path ends at the lit registers at the $corner corner."
    }
    dict set figures lit_$corner $worst
  }
  dict set figures tns_setup [total_negative_slack -max]
  dict set figures tns_hold [total_negative_slack -min]
  utl::info FLW 1000 [format "ECO timing %s: setup %.2f ps slow, %.2f ps fast; hold %.2f ps slow,\
    %.2f ps fast; TNS setup %.2f, hold %.2f; lit setup %.2f ps slow, %.2f ps fast" $label \
    [dict get $figures setup_slow] [dict get $figures setup_fast] [dict get $figures hold_slow] \
    [dict get $figures hold_fast] [dict get $figures tns_setup] [dict get $figures tns_hold] \
    [dict get $figures lit_slow] [dict get $figures lit_fast]]
  return $figures
}

# Cells and net terminals, to find what an edit changed
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set states [$inst getName] [eco_cell_state $inst]
    }
  }
  return $states
}

proc eco_net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  return [lsort $terminals]
}

proc eco_net_states {block} {
  set states [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set states [$net getName] [eco_net_terminals $net]
    }
  }
  return $states
}

# Cells that are not in the start state, or stand elsewhere or as another master
proc eco_changed_cells {block cells_before} {
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [eco_cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Filler and decap cells
# All are taken out while cells are placed, and put back under their own names wherever
# no placed cell now covers them. Only those that had to give way are lost.
proc eco_take_fillers {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return [lsort -index 0 $fillers]
}

proc eco_return_fillers {block fillers changed prefix} {
  set db [ord::get_db]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set taken [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set taken "$x,[$box yMin]" 1
    }
  }
  set lost {}
  foreach filler $fillers {
    lassign $filler name master x y orient status
    set width [[$db findMaster $master] getWidth]
    set free 1
    for {set site $x} {$site < $x + $width} {incr site $site_width} {
      if {[dict exists $taken "$site,$y"]} {
        set free 0
        break
      }
    }
    if {!$free} {
      lappend lost $name
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  return $lost
}

# Placement of the given cells with every other cell held where it stands
proc eco_place {block movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Repairs change only the ECO's own cells: every cell of the start state is held under
# dont_touch and locked in place while they run, because the resizer otherwise shifts
# neighbours to make room. The cells that a repair adds take the prefix eco_.
# Spare cells keep their own dont_touch, so the release leaves them alone.
proc eco_hold_start_cells {block cells_before held} {
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch $held
    if {$held && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
  if {!$held && [info exists ::eco_locked]} {
    foreach inst $::eco_locked {
      $inst setPlacementStatus PLACED
    }
    unset ::eco_locked
  }
}

proc eco_repair_setup {} {
  repair_timing -setup -setup_margin 0 {*}$::env(ECO_SETUP_OPTIONS) -verbose
}

proc eco_name_new_cells {block cells_before} {
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] || [[$inst getMaster] isFiller]} {
      continue
    }
    if {![string match eco_* $name] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst rename eco_$name
      set name eco_$name
    }
    lappend names $name
  }
  return $names
}

# Wires of every net whose cells or terminals changed are taken out for routing again.
proc eco_release_wires {block cells_before nets_before} {
  set touched [dict create]
  foreach inst [eco_changed_cells $block $cells_before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_terminals $net]} {
      dict set touched $name $net
    }
  }
  set released 0
  foreach name [lsort [dict keys $touched]] {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  utl::info FLW 1001 "ECO routes [dict size $touched] nets again, $released of them had wires."
  return [lsort [dict keys $touched]]
}

# Reserved M7 tracks
proc eco_m7_obstructions {block} {
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# Wire and via shapes on M7 of the given nets that cover a reserved track
proc eco_m7_faults {block nets obstructions} {
  set faults {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([[$via getTopLayer] getName] ne "M7" && [[$via getBottomLayer] getName] ne "M7")} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach box $obstructions {
        lassign $box x1 y1 x2 y2
        if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
          lappend faults "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          break
        }
      }
    }
  }
  return $faults
}

# Scan chains, walked from their scan inputs through the buffers and inverters on links
proc eco_scan_successor {net} {
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return [list $inst $inverted]
        }
        if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
          }
        }
      }
    }
    set front $next
  }
  return [list "" 0]
}

proc eco_scan_chains {block} {
  set chains {}
  for {set chain 0} {$chain < $::core_chains + $::ring_chains} {incr chain} {
    set clock [expr {$chain < $::core_chains ? "clk" : "ring_clk"}]
    lassign [eco_scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]] flop inverted
    set order {}
    while {$flop ne ""} {
      if {$inverted} {
        utl::error FLW 1002 "Scan input of [$flop getName] in chain $chain sees an inverted QN."
      }
      lappend order $flop
      if {[llength $order] > 5000} {
        utl::error FLW 1003 "Chain $chain does not end."
      }
      lassign [eco_scan_successor [[$flop findITerm QN] getNet]] flop inverted
    }
    lappend chains [list $chain $clock $order]
  }
  return $chains
}

proc eco_write_chains {block file} {
  set chained 0
  set report [open $file w]
  foreach chain [eco_scan_chains $block] {
    lassign $chain index clock order
    puts $report "chain $index $clock [llength $order] flops"
    incr chained [llength $order]
  }
  close $report
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr flops
    }
  }
  if {$chained != $flops} {
    utl::error FLW 1004 "Chains hold $chained flops of $flops scan flops."
  }
  return $chained
}

# Start cells that the ECO removed, moved or resized, against the gates that it swept
proc eco_start_faults {block start swept} {
  set faults {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $start $name] && [lrange [dict get $start $name] 0 3] ne [eco_cell_state $inst]} {
      lappend faults "$name changed from [dict get $start $name] to [eco_cell_state $inst]"
    }
  }
  set expected [dict create]
  foreach name $swept {
    dict set expected $name 1
  }
  dict for {name state} $start {
    set filler [[[ord::get_db] findMaster [lindex $state 0]] isFiller]
    if {![dict exists $present $name] && !$filler && ![dict exists $expected $name]} {
      lappend faults "$name was removed but not swept"
    }
    if {[dict exists $present $name] && [dict exists $expected $name]} {
      lappend faults "$name was swept but is still there"
    }
  }
  return $faults
}

# Lists, one name a line
proc eco_read_list {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}

proc eco_write_list {file names} {
  set handle [open $file w]
  foreach name [lsort $names] {
    puts $handle $name
  }
  close $handle
}
