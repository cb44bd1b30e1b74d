# Metal-only ECO: routes the touched nets around the block's other wiring
#
# The router moves neighbours of the nets that it routes, so this scratch session turns
# every other net's wiring into special wiring, which it must leave alone, and routes the
# touched nets below the held layers. Only the touched nets' wiring is taken from here.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/eco_edit.def
set block [ord::get_db_block]

# The global router takes clock nets from the timing graph, so the clock leaves that the
# ECO touches keep the clock layers only with the constraints read.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_thread_count $::env(ECO_THREADS)

set touched {}
set handle [open $::env(ECO_OUT)/eco_touched_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set touched $name 1
}
close $handle

# Held wiring as special wiring
source [file join [file dirname [info script]] wire_shapes.tcl]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 1121 "$held nets held as special wiring, [dict size $touched] to route."

# Routing below the held layers
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -verbose
lassign [split $::env(ECO_SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Violations of the touched nets
# The final check also reports the held nets against each other as special wiring (minimum
# area, corner and end-of-line spacing), though their shapes are those of the routed block.
# Only violations that name a touched net count here. Sign-off checks the spliced layout.
set report $::env(ECO_OUT)/eco_route_drc.rpt
set own 0
set others 0
if {[file exists $report]} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set names [regexp -all -inline {net:\S+} $violation]
    set hit 0
    foreach name $names {
      if {[dict exists $touched [string range $name 4 end]]} {
        set hit 1
      }
    }
    if {$hit} {
      incr own
    } else {
      incr others
    }
  }
}
write_def $::env(ECO_OUT)/eco_routed_scratch.def
utl::info FLW 1123 "Touched nets: $own violations. Held nets among themselves: $others."
if {$own > 0} {
  utl::error FLW 1122 "Detailed route left $own violations on touched nets, see eco_route_drc.rpt."
}
