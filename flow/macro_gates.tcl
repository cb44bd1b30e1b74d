# Clock tree settings, with each SRAM's clock gate beside the macro's clock pin

source [file join [file dirname [info script]] cts.tcl]

# The gate goes on the pin side of the macro, SRAM_GATE_GAP from its edge (the rows'
# halo), at the height of the pin. The legalizer then takes it to the nearest free site of
# the channel. The wrapper's ICGx2 would drive the macro's 25 fF clock pin in 88 ps at the
# slow corner and bring the bank's clock outside the range of its registers, so the gate
# takes the x5 drive, whose delay is close to that of 1.0's leaf buffer.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set gap [expr {round($::env(SRAM_GATE_GAP) * $micron)}]
set strong [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
if {$strong eq "NULL"} {
  utl::error FLW 952 "No master $::env(SRAM_GATE_CELL) for the SRAM clock gates."
}
set moved 0

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  if {[llength $pins] > 2 || [llength [$net getITerms]] != [llength $pins] + 1} {
    utl::error FLW 950 "Clock gate [$inst getName] drives more than two macro pins or other loads."
  }

  # A gate that drives the clock pins of both macros of a facing pair stands in their
  # channel, halfway between the two pins.
  set pin [lindex $pins 0]
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $inst swapMaster $strong
  set width [$strong getWidth]
  if {[llength $pins] == 2} {
    set other [[lindex $pins 1] getBBox]
    set x [expr {($pin_x + ([$other xMin] + [$other xMax]) / 2 - $width) / 2}]
  } elseif {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  $inst setLocation $x $pin_y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 951 "Placed $moved clock gates ($::env(SRAM_GATE_CELL)) beside the macro clock pins they drive."

detailed_placement
check_placement -verbose
