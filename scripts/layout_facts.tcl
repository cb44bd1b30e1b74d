# Layout facts for the Python checks, one record a line, from the shared reader

set check_failed "no facts"
source [file join [file dirname [info script]] read_layout.tcl]

set tech [ord::get_db_tech]

# DEF words for the database's placement states and orientations
array set status_word {PLACED PLACED FIRM FIXED LOCKED FIXED COVER COVER SUGGESTED PLACED UNPLACED UNPLACED NONE UNPLACED}
array set orient_word {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}

proc box {rect} {
  return "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

report "layout $::env(CHECK_DEF)"
report "design [$block getName]"
report "units [$block getDbUnitsPerMicron]"
report "die [box [$block getDieArea]]"
foreach row [$block getRows] {
  report "row [$row getName] [[$row getSite] getName] [box [$row getBBox]]"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    report "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
  }
}

# Masters and their pins
set masters 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    report "master [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
      report "mterm [$master getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    }
    incr masters
  }
}

# Ports, instances and the pins of every signal net
foreach bterm [$block getBTerms] {
  report "port [$bterm getName] [$bterm getIoType]"
}
set instances 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  report "inst [$inst getName] [[$inst getMaster] getName] $status_word([$inst getPlacementStatus])\
    $x $y $orient_word([$inst getOrient])"
  incr instances
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  report "net $name [$net getSigType]"
  foreach iterm [$net getITerms] {
    report "pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    report "pin $name PIN [$bterm getName]"
  }
  incr nets
}

# The global router's capacity and usage of every gcell, where the database holds them
if {[info exists ::env(CHECK_GCELLS)] && $::env(CHECK_GCELLS) ne ""} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    report "[file tail $::env(CHECK_DEF)] holds no gcell grid"
    finish $check_failed 1
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  report "gcells x $xs"
  report "gcells y $ys"
  foreach name $::env(CHECK_GCELLS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      report "no layer $name"
      finish $check_failed 1
    }
    for {set row 0} {$row < [llength $ys]} {incr row} {
      set capacity {}
      set usage {}
      for {set column 0} {$column < [llength $xs]} {incr column} {
        lappend capacity [expr {round([$grid getCapacity $layer $column $row])}]
        lappend usage [expr {round([$grid getUsage $layer $column $row])}]
      }
      report "capacity $name $row $capacity"
      report "usage $name $row $usage"
    }
  }
}

finish "end of facts: $masters masters, $instances instances, $nets nets" 0
