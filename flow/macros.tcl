# SRAM placement

# Two rows of four SRAMs around the horizontal centre line, group 0 above and group 1
# below. Each row holds two facing pairs (MY, then R0), so the pin edges of a pair share
# one vertical channel whose mouth opens onto the centre band.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {g_group\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> group bank]} {
    utl::error FLW 940 "No group and bank in SRAM name [$inst getName]."
  }
  dict set srams $group $bank [$inst getName]
  set sram_master $master
}
if {[llength [dict keys $srams]] != 2 || [llength [dict keys [dict get $srams 0]]] != 4 ||
    [llength [dict keys [dict get $srams 1]]] != 4} {
  utl::error FLW 941 "Expected two groups of four SRAMs, found: $srams"
}

set width [$sram_master getWidth]
set height [$sram_master getHeight]

# Channel width: the signals of both SRAMs of a pair leave through it on the vertical
# layers M3 and M5, and we allow half of their tracks for them.
set signals 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr signals
  }
}
set tracks_per_micron 0.0
foreach name {M3 M5} {
  set tracks_per_micron [expr {$tracks_per_micron + double($micron) / [[$tech findLayer $name] getPitch]}]
}
set channel [expr {2 * $signals / (0.5 * $tracks_per_micron) * $micron}]

# Placement grid: the site width across M5 tracks, and the row height across M4 tracks,
# so that the SRAM pins of both orientations sit on M4 tracks.
set site [[lindex [$block getRows] 0] getSite]
proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
set grid_x [lcm [$site getWidth] [[$tech findLayer M5] getPitch]]
set grid_y [lcm [$site getHeight] [[$tech findLayer M4] getPitch]]
proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

set channel [snap $channel $grid_x]
set pair_width [expr {2 * $width + $channel}]

# The pairs stand one channel width apart around the vertical centre line, and the centre
# band between the rows is two channel widths high.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set band [expr {2 * $channel}]
set left [expr {$centre_x - $pair_width - $channel / 2}]

# With SRAM_EAST_STRIP set, the rows stand that far (um) from the core's east edge, and the
# west strip takes the rest.
if {[info exists ::env(SRAM_EAST_STRIP)]} {
  set core [$block getCoreArea]
  set left [expr {[$core xMax] - round($::env(SRAM_EAST_STRIP) * $micron) - 2 * $pair_width - $channel}]
}
set row_y(0) [snap [expr {$centre_y + $band / 2}] $grid_y]
set row_y(1) [snap [expr {$centre_y - $band / 2 - $height}] $grid_y]

# With SRAM_BAND_KEEP set, a band that the snap left below its nominal height gets the
# upper row one grid step higher, at the cost of the north strip.
if {[info exists ::env(SRAM_BAND_KEEP)] && $::env(SRAM_BAND_KEEP)
    && $row_y(0) - $row_y(1) - $height < $band} {
  set row_y(0) [expr {$row_y(0) + $grid_y}]
}

foreach group {0 1} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set pair [expr {$bank / 2}]
    set pair_x [expr {$left + $pair * ($pair_width + $channel)}]
    if {$bank % 2 == 0} {
      set x [snap $pair_x $grid_x]
      set orientation MY
    } else {
      set x [snap [expr {$pair_x + $width + $channel}] $grid_x]
      set orientation R0
    }
    place_macro -macro_name [dict get $srams $group $bank] \
      -location [list [expr {double($x) / $micron}] [expr {double($row_y($group)) / $micron}]] \
      -orientation $orientation -exact
  }

  # Soft blockages keep global placement out of the channels and leave room for the
  # hold buffers that the SRAM inputs need.
  for {set pair 0} {$pair < 2} {incr pair} {
    set west_sram [$block findInst [dict get $srams $group [expr {2 * $pair}]]]
    set east_sram [$block findInst [dict get $srams $group [expr {2 * $pair + 1}]]]
    set x1 [[$west_sram getBBox] xMax]
    set x2 [[$east_sram getBBox] xMin]
    set y1 [[$west_sram getBBox] yMin]
    set y2 [[$west_sram getBBox] yMax]
    create_blockage -region [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $micron}}] -soft
  }
}

# The rows are snapped to the grid, so the band as placed differs from the nominal one.
utl::info FLW 942 [format "SRAM channel %.3f um, band %.3f um nominal, %.3f um as placed." \
  [expr {double($channel) / $micron}] [expr {double($band) / $micron}] \
  [expr {double($row_y(0) - $row_y(1) - $height) / $micron}]]
