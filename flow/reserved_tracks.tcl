# Reserved M7 tracks

# The top level routes on every third M7 track, counted from the first track of the die.
# Each gets an obstruction of one wire width over the full die height, so the router keeps
# off it and the track next to it stays usable.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]

set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 920 "Reserved $reserved of [llength $tracks] M7 tracks."
