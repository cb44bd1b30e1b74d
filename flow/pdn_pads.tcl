# M7 landing pads between the M6 and M8 straps

# A pad is one wire wide and sits on a free M7 track wherever an M6 strap lies under an M8
# strap of the same net. Pads keep to the same columns in every strap row, so that the
# remaining free tracks stay open over the whole die.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set micron [$block getDbUnitsPerMicron]
set half_width [expr {[$m7 getWidth] / 2}]

# One pad column every 84 tracks, on the first free track after a reserved one
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set columns {}
for {set index 1} {$index < [llength $tracks]} {incr index 84} {
  lappend columns [lindex $tracks $index]
}

# Cuts stand 0.078 um apart, as V6 spacing needs, and clear of the strap edges.
set cut_pitch [expr {round(0.078 * $micron)}]
set cut_margin [expr {round(0.027 * $micron)}]

set pads 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lower {}
  set upper {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m6} {
        lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m8} {
        lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap6 $lower {
    lassign $strap6 ax1 ay1 ax2 ay2
    foreach strap8 $upper {
      lassign $strap8 bx1 by1 bx2 by2
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      if {$y2 - $y1 < 2 * $cut_margin || $x2 <= $x1} {
        continue
      }
      set cuts [expr {($y2 - $y1 - 2 * $cut_margin) / $cut_pitch + 1}]
      set first_cut [expr {($y1 + $y2 - ($cuts - 1) * $cut_pitch) / 2}]
      foreach x $columns {
        if {$x - $cut_margin < $x1 || $x + $cut_margin > $x2} {
          continue
        }
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $y1 [expr {$x + $half_width}] $y2 STRIPE
        for {set cut 0} {$cut < $cuts} {incr cut} {
          set y [expr {$first_cut + $cut * $cut_pitch}]
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
        }
        incr pads
      }
    }
  }
}
utl::info FLW 950 "Placed $pads M7 pads in [llength $columns] columns."

# The lower grid now reaches the M9 pins only through the pads.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
