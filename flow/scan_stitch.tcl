# Scan chain stitching by location

source [file join [file dirname [info script]] scan_setup.tcl]

set block [ord::get_db_block]

# First placement
# The pins are fixed from the floorplan on, so the flow skips its own placement without
# pins. A quick placement here gives the flop locations that the chains follow.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock domain of a flop: the port behind its clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set domain_of [dict create]
set flops {}
# Spare flops are fixed and untouched, and stay off the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[string match SDFH* $master] || [string match DFFASRHQN* $master]} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk ring_clk}} {
      utl::error FLW 960 "Flop [$inst getName] has no clock from clk or ring_clk."
    }
    dict set domain_of [$inst getName] $clock
    if {[string match SDFH* $master]} {
      lappend flops $inst
    }
  }
}

# Flops that capture from the other clock domain within two gates, such as the first stage
# of a synchronizer, must not end a chain.
proc captures_across {inst clock domain_of} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set name [$driver getName]
        if {[dict exists $domain_of $name]} {
          if {[dict get $domain_of $name] ne $clock} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Chains per domain: core chains first, then ring chains, as the scan ports count them
set chain_ports(clk) {}
set chain_ports(ring_clk) {}
for {set chain 0} {$chain < $::core_chains + $::ring_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    utl::error FLW 961 "No scan_in or scan_out port for chain $chain."
  }
  set x [lindex [$port getFirstPinLocation] 1]
  if {$chain < $::core_chains} {
    lappend chain_ports(clk) [list $chain $x]
  } else {
    lappend chain_ports(ring_clk) [list $chain $x]
  }
}

set members(clk) {}
set members(ring_clk) {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend members([dict get $domain_of [$inst getName]]) [list $inst $x $y]
}

# Each domain is cut into vertical stripes of equal flop count, left to right in the order
# of the scan pins on the south edge. A chain runs up the west half of its stripe and back
# down the east half, so that both ends come out near its pins.
set tie_cells {}
set stitched 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach clock {clk ring_clk} {
  set ports [lsort -real -index 1 $chain_ports($clock)]
  set count [llength $ports]
  set sorted [lsort -integer -index 1 $members($clock)]
  set total [llength $sorted]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set chain [lindex $ports $stripe 0]
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set group [lrange $sorted $first $last]
    set middle [expr {[llength $group] / 2}]
    set up [lsort -integer -index 2 [lrange $group 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $group $middle end]]
    set order [lmap member [concat $up $down] {lindex $member 0}]

    # Move the last flop that may end a chain to the end.
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [captures_across [lindex $order $end] $clock $domain_of]} {
      incr end -1
    }
    if {$end < 0} {
      utl::error FLW 962 "Chain $chain has no flop that may end it."
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # Scan input to the first flop, each QN to the next SI
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        $output connect $previous
      }
    }

    # The last QN drives the scan output through a buffer in place of the RTL's tie cell.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_cells [$iterm getInst]
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setSourceType TIMING
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain $clock [llength $order] flops"
    incr stitched [llength $order]
  }
}
close $report

# Tie cells left without a load
foreach inst [lsort -unique $tie_cells] {
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr used
    }
  }
  if {$used == 0} {
    odb::dbInst_destroy $inst
  }
}

if {$stitched != [llength $flops]} {
  utl::error FLW 963 "Stitched $stitched of [llength $flops] scan flops."
}
utl::info FLW 964 "Stitched $stitched scan flops into [expr {$::core_chains + $::ring_chains}] chains."
