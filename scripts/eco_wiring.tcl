# Wiring of a list of nets by layer: centreline length of wires and count of vias

set check_failed "no wiring"
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] .. flow wire_shapes.tcl]

set handle [open $::env(CHECK_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle

set length [dict create]
set vias [dict create]
set missing 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      set via [lindex $shape 1]
      set cut "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      dict incr vias $cut
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      set long [expr {max($x2 - $x1, $y2 - $y1)}]
      set short [expr {min($x2 - $x1, $y2 - $y1)}]
      dict incr length [$layer getName] [expr {$long - $short}]
    }
  }
}

report "nets [llength $names] listed, $missing not in the layout"
foreach layer [lsort -dictionary [dict keys $length]] {
  report [format "wire %s %.3f" $layer [expr {[dict get $length $layer] / $micron}]]
}
foreach cut [lsort -dictionary [dict keys $vias]] {
  report "via $cut [dict get $vias $cut]"
}
finish "end of wiring" 0
