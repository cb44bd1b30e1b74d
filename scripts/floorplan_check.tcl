# Floorplan and scan targets of the placed shadow sampler, with the layout settings

set check_failed "0 passed, 1 failed"
source [file join [file dirname [info script]] read_layout.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set passed 0
set failed 0

proc result {problems item detail} {
  if {$problems eq {}} {
    report "PASS  $item: $detail"
    incr ::passed
  } else {
    report "FAIL  $item: [join [lrange $problems 0 7] {; }]"
    incr ::failed
  }
}

# Settings
# A derivative's settings file includes 1.0's and overrides some of it.
set config [dict create]
set settings [list [file join $project flow config.mk]]
if {[info exists ::env(CHECK_CONFIG)] && [file normalize $::env(CHECK_CONFIG)] ne [lindex $settings 0]} {
  lappend settings $::env(CHECK_CONFIG)
}
foreach path $settings {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
      dict set config $name [string trim $value]
    }
  }
  close $file
}
set target_utilization 46
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
  set target_utilization $::env(CHECK_UTILIZATION)
}
set file [open [file join $project rtl sampler_pkg.sv]]
set package [read $file]
close $file
foreach name {CORE_CHAINS RING_CHAINS} {
  if {![regexp "$name\\s*=\\s*(\\d+)" $package -> chains($name)]} {
    report "sampler_pkg.sv: no $name"
    finish $check_failed 1
  }
}
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $config $name]} {
    report "config.mk: no $name"
    finish $check_failed 1
  }
}

# Utilization
# Scan flops count at the size of the plain flops they replaced, and the cells of repair
# only in the placed figure, so the first figure is that of the netlist as synthesized.
# Taps, fillers and decaps are told apart by master, not by the DIST source, because the
# ECO's DEF drops that source from most of its fill. Both figures leave them out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set netlist 0.0
set placed 0.0
array set physical_cells {taps 0 fillers 0 decaps 0}
array set physical_area {taps 0.0 fillers 0.0 decaps 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set kind ""
  foreach {pattern name} {TAPCELL* taps FILLER* fillers DECAP* decaps} {
    if {[string match $pattern [$master getName]]} {
      set kind $name
    }
  }
  if {$kind ne ""} {
    incr physical_cells($kind)
    set physical_area($kind) [expr {$physical_area($kind) + $area}]
    continue
  }
  set placed [expr {$placed + $area}]
  if {[$inst getSourceType] eq "TIMING" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^SDFHx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set plain [[ord::get_db] findMaster DFFHQNx${drive}_$suffix]
    if {$plain ne "NULL"} {
      set area [expr {double([$plain getWidth]) * [$plain getHeight]}]
    }
  }
  set netlist [expr {$netlist + $area}]
}
set utilization [expr {100 * $netlist / $core_area}]
set problems {}
if {abs($utilization - $target_utilization) > 2} {
  lappend problems [format "%.1f%% of the core as synthesized, target %g +- 2" $utilization $target_utilization]
}
result $problems utilization [format "%.1f%% of the core as synthesized (target %g +- 2), %.1f%% as placed" \
  $utilization $target_utilization [expr {100 * $placed / $core_area}]]
foreach kind {taps fillers decaps} {
  report [format "      %s: %d cells, %.1f%% of the core" $kind $physical_cells($kind) \
    [expr {100 * $physical_area($kind) / $core_area}]]
}

# SRAM rows
# Each row holds facing pairs, group 0 above the centre line and group 1 below, with the
# pins of both macros of a pair on the edges that face their channel. A bank is one macro
# or, in the split-SRAM build, a pair of its low and high halves, low to the west.
set sram_master [expr {[dict exists $config SRAM_MACRO] ? [dict get $config SRAM_MACRO] : "fakeram_256x64"}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set die [$block getDieArea]
set centre [expr {([$die yMin] + [$die yMax]) / 2.0}]
set problems {}
set rows [dict create]
set channels {}
set banks [dict create]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {g_group\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\].*u_macro(_low|_high)?$} $name -> group bank half]} {
    lappend problems "$name has no group and bank"
    continue
  }
  dict lappend banks "$group $bank" [string trimleft $half _]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is not fixed"
  }
  if {($group == 0) != ([$box yMin] >= $centre) || ($group == 1) != ([$box yMax] <= $centre)} {
    lappend problems "$name of group $group is on the wrong side of the centre line"
  }

  # Pin side: every signal pin within 0.1 um of the west or the east edge
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < $micron / 10} {
      lappend sides west
    } elseif {[$box xMax] - [$pin xMax] < $micron / 10} {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1 || $sides eq "inside"} {
    lappend problems "$name has signal pins on [join $sides {, }]"
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [lindex $sides 0] $name $group $bank \
    [string trimleft $half _] [$inst getOrient]]
}
set bank_count [dict size $banks]
set halves [lsort -unique [lmap {bank parts} $banks {lsort $parts}]]
if {$bank_count != 8 || [llength $halves] != 1 || [lindex $halves 0] ni {{{}} {high low}}} {
  lappend problems "$bank_count banks in [llength $srams] $sram_master, 8 banks of one macro or of a low and a high half expected"
}
set split [expr {[lindex $halves 0] eq {high low}}]
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  if {[llength $row] % 2} {
    lappend problems "a row has an odd number of SRAMs: [join [lmap sram $row {lindex $sram 3}]]"
    continue
  }
  foreach {west east} $row {
    if {[lindex $west 2] ne "east" || [lindex $east 2] ne "west"} {
      lappend problems "[lindex $west 3] ([lindex $west 7]) and [lindex $east 3] ([lindex $east 7]) do not face each other"
    }
    if {$split && ([lrange $west 4 5] ne [lrange $east 4 5] || [lindex $west 6] ne "low" || [lindex $east 6] ne "high")} {
      lappend problems "[lindex $west 3] and [lindex $east 3] are not the low and high halves of one bank"
    }
    if {[lindex $east 0] <= [lindex $west 1]} {
      lappend problems "[lindex $west 3] and [lindex $east 3] leave no channel"
    }
    lappend channels [list [lindex $west 1] [lindex $east 0]]
  }
}
set widths [lmap channel $channels {expr {([lindex $channel 1] - [lindex $channel 0]) / double($micron)}}]
result $problems "macro orientation" [format "%d %s in %d rows of pairs facing over %d channels of %.3f to %.3f um, pins on the channel edges%s" \
  [llength $srams] $sram_master [dict size $rows] [llength $channels] [tcl::mathfunc::min {*}$widths] \
  [tcl::mathfunc::max {*}$widths] [expr {$split ? {, each pair one bank} : {}}]]

# Keep-outs: a soft blockage over each channel and no cell inside a halo
set halo_x [expr {round([dict get $config MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([dict get $config MACRO_ROWS_HALO_Y] * $micron)}]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set problems {}
foreach channel $channels {
  lassign $channel x1 x2
  set open 1
  foreach box $soft {
    if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
      set open 0
    }
  }
  if {$open} {
    lappend problems [format "channel at x %.2f um has no soft blockage" [expr {$x1 / $micron}]]
  }
}
set keep_outs [lmap inst $srams {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set intruders 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [string match BLOCK* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  lappend problems "$intruders cells inside a macro halo"
}
result $problems keep-outs [format "halo %.2f x %.2f um clear, %d soft blockages" \
  [expr {$halo_x / $micron}] [expr {$halo_y / $micron}] [llength $soft]]

# Pin edges
# A pin within 1 um of an edge is on it. The lanes run down the west edge from lane 0 at
# the top, each lane's pins together.
set supplies {VDD VSS}
set edges {{^(frag_|res_|clk$|rst_n$)} west {^(fill_|miss_)} north {^(ring_|scan_)} south}
set problems {}
set sides [dict create]
set west {}
set lanes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    lappend problems "$name is not placed"
    continue
  }
  if {$x <= [$die xMin] + $micron} {
    set side west
    lappend west [list $y $name]
  } elseif {$x >= [$die xMax] - $micron} {
    set side east
  } elseif {$y >= [$die yMax] - $micron} {
    set side north
  } elseif {$y <= [$die yMin] + $micron} {
    set side south
  } else {
    set side inside
  }
  dict set sides $name $side
  if {[[$bterm getNet] getName] in $supplies} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend problems "$name is on [[$box getTechLayer] getName]"
      }
    }
  }
  set wanted ""
  foreach {pattern edge} $edges {
    if {[regexp $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend problems "$name has no planned edge"
  } elseif {$side ne $wanted} {
    lappend problems "$name is on the $side edge, not the $wanted"
  }
  if {[regexp {^(frag_data|res_data|frag_valid|frag_ready|res_valid|res_ready)\[(\d+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / ($bus eq "frag_data" ? 64 : $bus eq "res_data" ? 16 : 1)}]
    if {[dict exists $lanes $lane]} {
      lassign [dict get $lanes $lane] low high
      dict set lanes $lane [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set lanes $lane [list $y $y]
    }
  }
}
dict for {lane span} $lanes {
  lassign $span low high
  foreach pin [lsort -integer -index 0 $west] {
    lassign $pin y name
    if {$low <= $y && $y <= $high && ![regexp {^(frag|res)_\w+\[} $name]} {
      lappend problems "$name lies between the pins of lane $lane"
      break
    }
  }
  if {[dict exists $lanes [expr {$lane + 1}]] && [lindex [dict get $lanes [expr {$lane + 1}]] 1] >= $low} {
    lappend problems "lane $lane is not above lane [expr {$lane + 1}]"
  }
}
result $problems "pin sides" "[dict size $sides] pins on their edges, [dict size $lanes] lanes from the top"

# Scan chains
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock port of a net, back through buffers, inverters and clock gates
proc clock_port {net} {
  for {set step 0} {$step < 32 && $net ne ""} {incr step} {
    if {[$net getBTerms] ne {}} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [driver $net]
    if {$inst eq ""} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $inst CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [pin_net $inst A]
    } else {
      return ""
    }
  }
  return ""
}

# A chain link may pass through the buffers and inverters that repair added, ten deep
# where it taps a rebuffered functional net.
proc buffered {net} {
  set reached [list $net]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach each $reached {
      foreach iterm [$each getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          set output [pin_net $inst Y]
          if {$output ne "" && $output ni $reached} {
            lappend reached $output
          }
        }
      }
    }
  }
  return $reached
}

# Whether a flop captures from a flop of the other domain within three cells
proc captures_across {flop} {
  set nets [list [pin_net $flop D]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set following {}
    foreach net $nets {
      if {$net eq ""} {
        continue
      }
      set inst [driver $net]
      if {$inst eq ""} {
        continue
      }
      if {[dict exists $::domain $inst]} {
        if {[dict get $::domain $inst] ne [dict get $::domain $flop]} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
          lappend following [$iterm getNet]
        }
      }
    }
    set nets $following
  }
  return 0
}

# Spare flops that a metal-only ECO has taken into the logic are scan flops like the rest.
set used_spares {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set handle [open $::env(CHECK_SPARES_USED)]
  set used_spares [split [string trim [read $handle]] \n]
  close $handle
}

set problems {}
set scan_flops {}
set plain {}
set domain [dict create]
set placed_logic 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && [string match SDFH* $master]
      && [$inst getName] ni $used_spares} {
    incr spare_flops
    continue
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFHQN* $master]} {
    lappend plain $inst
  }
  if {[string match SDFH* $master] || [string match DFFASRHQN* $master]} {
    dict set domain $inst [clock_port [pin_net $inst CLK]]
  }
  if {[$inst isPlaced] && [$inst getSourceType] eq "NONE" && ![string match BLOCK* [[$inst getMaster] getType]]} {
    set placed_logic 1
  }
}
if {$plain ne {}} {
  lappend problems "[llength $plain] flops without scan, such as [[lindex $plain 0] getName]"
}
foreach flop $scan_flops {
  if {[dict get $domain $flop] ni {clk ring_clk}} {
    lappend problems "[$flop getName] has no clock from clk or ring_clk"
    break
  }
}

set stitched 0
foreach flop $scan_flops {
  if {[pin_net $flop SI] ne ""} {
    incr stitched
  }
}
if {!$stitched} {
  if {$placed_logic} {
    lappend problems "the placed design has no scan chain"
  }
  result $problems "scan chains" "[llength $scan_flops] scan flops, not stitched before placement"
} else {
  set seen [dict create]
  set lengths [dict create]
  for {set chain 0} {$chain < $chains(CORE_CHAINS) + $chains(RING_CHAINS)} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
      lappend problems "no scan ports for chain $chain"
      continue
    }
    set wanted [expr {$chain < $chains(CORE_CHAINS) ? "clk" : "ring_clk"}]
    set order {}
    set net [$port_in getNet]
    while {$net ne ""} {
      set following {}
      foreach each [buffered $net] {
        foreach iterm [$each getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend following [$iterm getInst]
          }
        }
      }
      if {[llength $following] != 1} {
        break
      }
      set flop [lindex $following 0]
      if {[string match spare_* [$flop getName]] && [$flop getName] ni $used_spares} {
        lappend problems "chain $chain holds the spare [$flop getName]"
        break
      }
      if {[dict exists $seen $flop]} {
        lappend problems "chain $chain loops at [$flop getName]"
        break
      }
      dict set seen $flop 1
      lappend order $flop
      set net [pin_net $flop QN]
    }
    if {$net eq "" || [$port_out getNet] ni [buffered $net]} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    foreach flop $order {
      if {[dict get $domain $flop] ne $wanted} {
        lappend problems "chain $chain leaves the $wanted domain"
        break
      }
    }
    if {$order ne {} && [captures_across [lindex $order end]]} {
      lappend problems "chain $chain ends on [[lindex $order end] getName], which captures across domains"
    }
    dict set lengths $chain [list $wanted [llength $order]]
  }
  set missing [expr {[llength $scan_flops] - [dict size $seen]}]
  if {$missing} {
    lappend problems "$missing scan flops are on no chain"
  }

  # Chain lengths within 5% of the mean of their clock
  foreach clock {clk ring_clk} {
    set counts {}
    dict for {chain entry} $lengths {
      if {[lindex $entry 0] eq $clock} {
        lappend counts [lindex $entry 1]
      }
    }
    set number($clock) [llength $counts]
    set range($clock) {0 0}
    if {$counts eq {}} {
      continue
    }
    set range($clock) [list [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
    set planned [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
    dict for {chain entry} $lengths {
      lassign $entry each length
      if {$each eq $clock && abs($length - $planned) > 0.05 * $planned} {
        lappend problems [format "chain %d holds %d flops, planned %.0f" $chain $length $planned]
      }
    }
  }

  # scan_en reaches the flops through a tree, no net of which drives more than 100 pins.
  set tree [list [[$block findBTerm scan_en] getNet]]
  set worst 0
  for {set index 0} {$index < [llength $tree]} {incr index} {
    set sinks {}
    foreach iterm [[lindex $tree $index] getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        lappend sinks $iterm
      }
    }
    set worst [expr {max($worst, [llength $sinks])}]
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [pin_net $inst Y]
        if {$output ne "" && $output ni $tree} {
          lappend tree $output
        }
      }
    }
  }
  if {$worst > 100} {
    lappend problems "a scan_en net drives $worst pins (at most 100)"
  }
  set spares ""
  if {$spare_flops} {
    set spares ", $spare_flops spare flops off the chains"
  }
  result $problems "scan chains" [format "%d core chains of %d to %d flops, %d ring chains of %d to %d, %s%s" \
    $number(clk) {*}$range(clk) $number(ring_clk) {*}$range(ring_clk) \
    "scan_en tree of [llength $tree] nets with fanout $worst at most" $spares]
}

# Routing layers
# Signals stay on M1 to M7, and only the supply nets are special.
set problems {}
if {[dict get $config MAX_ROUTING_LAYER] ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER is [dict get $config MAX_ROUTING_LAYER], not M7"
}
if {[dict get $config MIN_ROUTING_LAYER] ni {M1 M2}} {
  lappend problems "MIN_ROUTING_LAYER is [dict get $config MIN_ROUTING_LAYER]"
}
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    if {[$net getName] ni $supplies} {
      lappend problems "special net [$net getName] is no supply"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] > 7} {
      lappend problems "signal net [$net getName] uses [$layer getName]"
      break
    }
  }
}
set supply_layers {}
foreach name $supplies {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_layers none
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
if {[lsort -unique $supply_layers] ne "M9"} {
  lappend problems "the supply pins are not all on M9"
}
result $problems "routing layers" "signals M1 to M7, supply pins on M9"

# Reserved M7 tracks: no M7 shape over one, and the floorplan's blockages on every one
set tracks [reserved_tracks]
if {$tracks eq {}} {
  result {"the DEF has no M7 tracks"} "reserved M7 tracks" ""
} else {
  set problems {}
  set shapes [m7_shapes]
  foreach shape $shapes {
    lassign $shape kind owner x1 x2
    set hits [covered $tracks $x1 $x2]
    if {$hits ne {}} {
      lappend problems [format "%s has an M7 shape at x %.3f um on the reserved track at %.3f um" $owner \
        [expr {$x1 / $micron}] [expr {([dict get $tracks start] + [lindex $hits 0] * [dict get $tracks pitch]) / $micron}]]
    }
  }
  set blocked [lsort -unique -integer [lmap box [m7_blockages] {expr {([lindex $box 0] + [lindex $box 1]) / 2}}]]
  set reserved {}
  for {set index 0} {$index < [dict get $tracks reserved]} {incr index} {
    lappend reserved [expr {[dict get $tracks start] + $index * [dict get $tracks pitch]}]
  }
  if {$blocked ne {} && $blocked ne $reserved} {
    lappend problems "[llength $blocked] M7 obstructions for [llength $reserved] reserved tracks"
  }
  result $problems "reserved M7 tracks" \
    "[llength $reserved] reserved tracks clear of [llength $shapes] M7 shapes, [llength $blocked] obstructions"
}

finish "$passed passed, $failed failed" [expr {$failed > 0}]
