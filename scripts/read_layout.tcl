# Layout reader of the own checks, and the M7 geometry that they share

set report [open $::env(CHECK_REPORT) w]

proc report {line} {
  puts $::report $line
}

proc finish {verdict code} {
  report $verdict
  close $::report
  exit $code
}

# Inputs: the LEF files and a DEF, or a database of the flow, which holds its own LEFs
# A reader error ends the check as failed, because a layout read in part could pass. The
# reader's own message is in the session log.
set inputs {}
if {[file extension $::env(CHECK_DEF)] eq ".odb"} {
  lappend inputs read_db $::env(CHECK_DEF)
} else {
  foreach lef $::env(CHECK_LEFS) {
    lappend inputs read_lef $lef
  }
  lappend inputs read_def $::env(CHECK_DEF)
}
if {[info exists ::env(CHECK_ABSTRACT)] && $::env(CHECK_ABSTRACT) ne ""} {
  lappend inputs read_lef $::env(CHECK_ABSTRACT)
}
foreach {command path} $inputs {
  if {[catch {$command $path} message]} {
    report "cannot read [file tail $path]: $message"
    finish $check_failed 1
  }
}

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Reserved tracks: every third track of the vertical M7 grid, counted from the first. A
# shape covers a track when it overlaps the M7 wire that the top level would draw there.
proc reserved_tracks {} {
  set grid [$::block findTrackGrid $::m7]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
    return {}
  }
  lassign [$grid getGridPatternX 0] start count step
  return [dict create start $start count $count step $step pitch [expr {3 * $step}] \
    reserved [expr {($count + 2) / 3}] half [expr {[$::m7 getWidth] / 2.0}]]
}

proc covered {tracks x1 x2} {
  dict with tracks {
    set first [expr {max(0, int(floor(($x1 - $half - $start) / double($pitch))) + 1)}]
    set last [expr {min($reserved - 1, int(ceil(($x2 + $half - $start) / double($pitch))) - 1)}]
  }
  if {$first > $last} {
    return {}
  }
  return [list $first $last]
}

# M7 metal of the layout as {kind owner x1 x2}. Vias count with the M7 boxes of their
# definition, and the block's abstract, when read, lies at the die's lower left corner.
proc m7_metal {box kind owner shapes_name {dx 0}} {
  upvar $shapes_name shapes
  if {[$box isVia]} {
    foreach part [$box getViaBoxes] {
      if {[$part getTechLayer] eq $::m7} {
        lappend shapes [list $kind $owner [expr {[$part xMin] + $dx}] [expr {[$part xMax] + $dx}]]
      }
    }
  } elseif {[$box getTechLayer] eq $::m7} {
    lappend shapes [list $kind $owner [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}]]
  }
}

proc m7_shapes {} {
  set shapes {}

  # Wires and special wires
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        m7_metal $box [expr {[$box isVia] ? "via" : "special wire"}] [$net getName] shapes
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $::m7} {
          lappend shapes [list wire [$net getName] [$shape xMin] [$shape xMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {$::m7 ni [list [$via getTopLayer] [$via getBottomLayer]]} {
        continue
      }
      set x [lindex [$shape getViaXY] 0]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::m7} {
          lappend shapes [list via [$net getName] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
      }
    }
  }

  # Pins and fill
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        m7_metal $box pin [$bterm getName] shapes
      }
    }
  }
  foreach fill [$::block getFills] {
    if {[$fill getTechLayer] eq $::m7} {
      set rect [$fill getRect]
      lappend shapes [list fill fill [$rect xMin] [$rect xMax]]
    }
  }

  # Abstract
  if {[info exists ::env(CHECK_ABSTRACT)] && $::env(CHECK_ABSTRACT) ne ""} {
    set dx [[$::block getDieArea] xMin]
    set masters [[lindex [[ord::get_db] getLibs] end] getMasters]
    if {[llength $masters] != 1} {
      report "[file tail $::env(CHECK_ABSTRACT)]: [llength $masters] macros, one expected"
      finish $::check_failed 1
    }
    set master [lindex $masters 0]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          m7_metal $box "LEF pin" [$mterm getName] shapes $dx
        }
      }
    }
    foreach box [$master getObstructions] {
      m7_metal $box "LEF obstruction" [$master getName] shapes $dx
    }
  }
  return $shapes
}

# M7 blockages as {x1 x2}
proc m7_blockages {} {
  set boxes {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $::m7} {
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  return $boxes
}
