# Floorplan checks, scan swap and reserved tracks

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$die dx]) / [$die dy]}]
utl::info FLW 930 [format "Outline %.3f wide to 1 high, core %.1f%% used by cells and macros." \
  $aspect $utilization]

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
