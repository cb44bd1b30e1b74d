# SRAM placement of the split-SRAM build

# Each bank is two 256 x 32 macros, the low and the high half of its words, standing as a
# facing pair over one vertical channel. Group 0's four pairs form a row above the
# horizontal centre line and group 1's a row below it. The lower row is flipped about
# the x axis, so that the read data pins of both rows lie at the centre band.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(SRAM_MACRO)} {
    continue
  }
  if {![regexp {g_group\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\].*u_macro_(low|high)$} [$inst getName] -> group bank half]} {
    utl::error FLW 960 "No group, bank and half in SRAM name [$inst getName]."
  }
  dict set srams $group $bank $half [$inst getName]
  set sram_master $master
}
foreach group {0 1} {
  for {set bank 0} {$bank < 4} {incr bank} {
    foreach half {low high} {
      if {![dict exists $srams $group $bank $half]} {
        utl::error FLW 961 "No $half half of bank $bank of group $group among the SRAMs."
      }
    }
  }
}

set width [$sram_master getWidth]
set height [$sram_master getHeight]

# Channel width: both macros' signals leave through the channel on M3 and M5, and we allow
# half of those tracks for them, as in release 1.0.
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

# Placement grid, as in release 1.0: the site width across M5 tracks and the row height
# across M4 tracks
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

# The pairs of a row stand one channel apart around the vertical centre line. Each macro
# goes to the next grid step at or beyond the channel width from its neighbour, so every
# channel and gap keeps at least that width. The band between the rows keeps release
# 1.0's height, since it carries the same 512 read bits and holds the same read and held
# registers.
proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}
set offsets {}
set x 0
for {set bank 0} {$bank < 4} {incr bank} {
  set low $x
  set high [snap_up [expr {$low + $width + $channel}] $grid_x]
  lappend offsets $low $high
  set x [snap_up [expr {$high + $width + $channel}] $grid_x]
}
set row_width [expr {[lindex $offsets end] + $width}]
set band [expr {round($::env(SRAM_BAND) * $micron)}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set left [snap [expr {$centre_x - $row_width / 2}] $grid_x]
set row_y(0) [snap [expr {$centre_y + $band / 2}] $grid_y]
set row_y(1) [snap [expr {$centre_y - $band / 2 - $height}] $grid_y]
if {$row_y(0) - $row_y(1) - $height < $band} {
  set row_y(0) [expr {$row_y(0) + $grid_y}]
}

# The grid puts the pins of an unflipped macro on M4 tracks. Flipped about the x axis, a
# pin at y in the macro lands at height - y, so the lower row moves down by what puts
# those pins on tracks too (half an M4 pitch for this macro).
set pitch [[$tech findLayer M4] getPitch]
set signal_pins [lmap mterm [$sram_master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}}]
set pin_y [[lindex [[lindex $signal_pins 0] getMPins] 0] getBBox]
set pin_y [expr {([$pin_y yMin] + [$pin_y yMax]) / 2}]
set shift [expr {($row_y(1) + $height - 2 * $pin_y - $row_y(0)) % $pitch}]
set row_y(1) [expr {$row_y(1) - $shift}]

# The low half stands west of its channel and the high half east of it. In the upper row
# the west macro is mirrored (MY) and the east one is not (R0); in the lower row the west
# macro is turned (R180) and the east one mirrored (MX).
set orientations(0,low) MY
set orientations(0,high) R0
set orientations(1,low) R180
set orientations(1,high) MX
foreach group {0 1} {
  for {set bank 0} {$bank < 4} {incr bank} {
    foreach half {low high} offset [lrange $offsets [expr {2 * $bank}] [expr {2 * $bank + 1}]] {
      place_macro -macro_name [dict get $srams $group $bank $half] \
        -location [list [expr {double($left + $offset) / $micron}] [expr {double($row_y($group)) / $micron}]] \
        -orientation $orientations($group,$half) -exact
    }

    # A soft blockage keeps global placement out of the channel and leaves room for the
    # clock gate and the hold buffers of the SRAM inputs.
    set low [[$block findInst [dict get $srams $group $bank low]] getBBox]
    set high [[$block findInst [dict get $srams $group $bank high]] getBBox]
    create_blockage -region [lmap value [list [$low xMax] [$low yMin] [$high xMin] [$low yMax]] \
      {expr {double($value) / $micron}}] -soft
  }
}

utl::info FLW 962 [format "SRAM channels %.3f um or more, %.3f um as placed, band %.3f um nominal, %.3f um as placed, lower row %.3f um down for its pins." \
  [expr {double($channel) / $micron}] [expr {double([lindex $offsets 1] - $width) / $micron}] [expr {double($band) / $micron}] \
  [expr {double($row_y(0) - $row_y(1) - $height) / $micron}] [expr {double($shift) / $micron}]]
