# Spare cell clusters for metal-only fixes

# Each cluster takes two rows: the flops and the tie cell in the lower one, the gates in
# the upper one. Every input sits on the cluster's tie net and every output stays open, so
# that a fix only has to cut the tie and wire the cell in on metal.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set clusters $::env(SPARE_CLUSTERS)
set layout {
  {flop0 SDFHx1 flop1 SDFHx1 tie TIELOx1}
  {inv0 INVx2 inv1 INVx2 buf0 BUFx2 buf1 BUFx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
   aoi0 AOI22x1 mux0 AO22x1}
}

set widths {}
foreach row $layout {
  set width 0
  foreach {name cell} $row {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      utl::error FLW 990 "No master ${cell}_ASAP7_75t_L for the spare cells."
    }
    set width [expr {$width + [$master getWidth]}]
  }
  lappend widths $width
}
set cluster_width [tcl::mathfunc::max {*}$widths]

# Free spans
# A cluster may not touch a macro halo, a blockage or a placed cell, and stays one site
# clear of the core edge.
# Rows are cut around the macros, so each level may hold several rows.
set levels [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set level_ys [lsort -integer [dict keys $levels]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set margin_x 0
  set margin_y 0
  if {[[$inst getMaster] isBlock]} {
    set margin_x $halo_x
    set margin_y $halo_y
  }
  lappend obstacles [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside_row {segments x1 x2} {
  foreach segment $segments {
    if {$x1 >= [lindex $segment 0] && $x2 <= [lindex $segment 1]} {
      return [lindex $segment 2]
    }
  }
  return ""
}

# Candidate places on a 2 um grid, each the lower of two levels
set step [expr {2 * $micron / $site_width * $site_width}]
set candidates {}
for {set index 0} {$index + 1 < [llength $level_ys]} {incr index 2} {
  set y1 [lindex $level_ys $index]
  set upper [lindex $level_ys [expr {$index + 1}]]
  if {$upper != $y1 + $row_height} {
    continue
  }
  set y2 [expr {$upper + $row_height}]
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle bx1 by1 bx2 by2
    if {$y1 < $by2 && $y2 > $by1} {
      lappend spans [list $bx1 $bx2]
    }
  }
  foreach segment [dict get $levels $y1] {
    lassign $segment row_x1 row_x2
    for {set x [expr {$row_x1 + $site_width}]} {$x + $cluster_width + $site_width <= $row_x2} {incr x $step} {
      set x2 [expr {$x + $cluster_width}]
      set lower_orient [inside_row [dict get $levels $y1] $x $x2]
      set upper_orient [inside_row [dict get $levels $upper] $x $x2]
      if {$lower_orient eq "" || $upper_orient eq ""} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x2 > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend candidates [list $x $y1 $index $lower_orient $upper_orient]
      }
    }
  }
}
if {[llength $candidates] < $clusters} {
  utl::error FLW 991 "Only [llength $candidates] free places for $clusters spare clusters."
}

# Points to cover: every place in the rows on a 1 um grid, the channels included
set grid [expr {1 * $micron}]
set points {}
set level_step [expr {max(1, $grid / $row_height)}]
for {set index 0} {$index < [llength $level_ys]} {incr index $level_step} {
  set y [lindex $level_ys $index]
  foreach segment [dict get $levels $y] {
    lassign $segment row_x1 row_x2
    for {set x $row_x1} {$x <= $row_x2} {incr x $grid} {
      lappend points [list $x $y]
    }
  }
}

# Farthest first: the first cluster goes to the free place nearest the core centre, and
# each next one to the free place nearest the point that is farthest from the clusters
# placed so far, by Manhattan distance.
proc nearest_candidate {candidates half_width half_height px py} {
  set best -1
  set best_distance inf
  set index 0
  foreach candidate $candidates {
    lassign $candidate x y
    set d [expr {abs($x + $half_width - $px) + abs($y + $half_height - $py)}]
    if {$d < $best_distance} {
      set best_distance $d
      set best $index
    }
    incr index
  }
  return $best
}
set core [$block getCoreArea]
set half_width [expr {$cluster_width / 2}]
set best [nearest_candidate $candidates $half_width $row_height \
  [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set chosen {}
set distance [lrepeat [llength $points] inf]
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  lassign [lindex $candidates $best] bx by
  set bx [expr {$bx + $half_width}]
  set by [expr {$by + $row_height}]
  lappend chosen [lindex $candidates $best]
  set candidates [lreplace $candidates $best $best]
  set far -1
  set index 0
  foreach point $points {
    lassign $point x y
    set d [expr {min([lindex $distance $index], abs($x - $bx) + abs($y - $by))}]
    lset distance $index $d
    if {$d > $far} {
      set far $d
      set farthest $point
    }
    incr index
  }
  set best [nearest_candidate $candidates $half_width $row_height {*}$farthest]
}

# Cells, ties and placement
set tie_pin L
set cells 0
set cluster 0
foreach place [lsort -integer -index 2 [lsort -integer -index 0 $chosen]] {
  lassign $place x y index lower_orient upper_orient
  set prefix [format spare_c%02d $cluster]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach row $layout cell_y [list $y [expr {$y + $row_height}]] orient [list $lower_orient $upper_orient] {
    set cell_x $x
    foreach {name cell} $row {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$name eq "tie" && [$mterm getName] eq $tie_pin} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      set cell_x [expr {$cell_x + [$master getWidth]}]
      incr cells
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
global_connect

utl::info FLW 992 [format "Placed %d spare cells in %d clusters; no place in the rows is over %.1f um from one." \
  $cells $clusters [expr {double($far) / $micron}]]
