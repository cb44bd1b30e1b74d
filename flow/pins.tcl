# Pin placement by edge

source [file join [file dirname [info script]] scan_setup.tcl]

set ::pin_block [ord::get_db_block]
set die [$::pin_block getDieArea]
set ::pin_micron [expr {double([$::pin_block getDbUnitsPerMicron])}]
set die_width [$die dx]
set die_height [$die dy]
set ::pin_die_top [expr {$die_height / $::pin_micron}]

# West pins run on M4 and the other edges on M5, each on its own routing tracks. A pin is
# 0.24 um long, and place_pin takes its centre.
set tech [ord::get_db_tech]
set ::pin_tracks(west) [[$::pin_block findTrackGrid [$tech findLayer M4]] getGridY]
set ::pin_tracks(north) [[$::pin_block findTrackGrid [$tech findLayer M5]] getGridX]
set ::pin_tracks(south) $::pin_tracks(north)

# Pins keep clear of the corners by twenty rows.
set corner_gap [expr {20 * [[[lindex [$::pin_block getRows] 0] getSite] getHeight]}]

proc port_names {pattern} {
  set names {}
  foreach bterm [$::pin_block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread names evenly between two positions along one edge, the first name at the start.
proc place_along {edge names start end} {
  set tracks $::pin_tracks($edge)
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set step [expr {double($end - $start) / [llength $names]}]
  set previous {}
  set index 0
  foreach name $names {
    set position [expr {$start + ($index + 0.5) * $step}]
    set track [expr {$first + round(($position - $first) / $pitch) * $pitch}]
    if {$track eq $previous} {
      utl::error FLW 901 "Pins on the $edge edge are closer than the track pitch."
    }
    set previous $track
    set coordinate [expr {$track / $::pin_micron}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list 0.12 $coordinate] \
          -pin_size {0.24 0.024} -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list $coordinate [expr {$::pin_die_top - 0.12}]] \
          -pin_size {0.024 0.24} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $coordinate 0.12] \
          -pin_size {0.024 0.24} -force_to_die_boundary
      }
    }
    incr index
  }
}

# West edge: lanes from the top, each lane's fragment and result pins together
# The clock and reset sit in a gap after the upper half of the lanes.
set lanes [llength [port_names frag_valid*]]
set upper_lanes [expr {($lanes + 1) / 2}]
set clock_span [expr {2 * $corner_gap}]
set lane_span [expr {($die_height - 2 * $corner_gap - $clock_span) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "frag_data\[[expr {$lane * 64 + $bit}]\]"
  }
  lappend names "frag_valid\[$lane\]" "frag_ready\[$lane\]"
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "res_data\[[expr {$lane * 16 + $bit}]\]"
  }
  lappend names "res_valid\[$lane\]" "res_ready\[$lane\]"
  set top [expr {$die_height - $corner_gap - $lane * $lane_span}]
  if {$lane >= $upper_lanes} {
    set top [expr {$top - $clock_span}]
  }
  place_along west [lreverse $names] [expr {$top - $lane_span}] $top
}
set gap_top [expr {$die_height - $corner_gap - $upper_lanes * $lane_span}]
place_along west {rst_n clk} [expr {$gap_top - $clock_span * 0.75}] [expr {$gap_top - $clock_span * 0.25}]

# North edge: miss request towards the west, fill data across the rest
set names [concat [port_names miss_data*] miss_valid miss_ready \
  [port_names fill_data*] fill_valid fill_ready]
place_along north $names $corner_gap [expr {$die_width - $corner_gap}]

# South edge: core chains on both sides of the ring ports and the ring chains
set core_pairs {}
set ring_pairs {}
for {set chain 0} {$chain < $::core_chains + $::ring_chains} {incr chain} {
  if {$chain < $::core_chains} {
    lappend core_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend ring_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set half [expr {$::core_chains / 2 * 2}]
set names [concat [lrange $core_pairs 0 [expr {$half - 1}]] \
  ring_clk ring_rst_n [port_names ring_in_data*] ring_in_valid \
  [port_names ring_out_data*] ring_out_valid scan_en $ring_pairs \
  [lrange $core_pairs $half end]]
place_along south $names $corner_gap [expr {$die_width - $corner_gap}]

# Every port must now have a pin.
foreach bterm [$::pin_block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM}} {
    utl::error FLW 902 "Port [$bterm getName] has no pin."
  }
}
