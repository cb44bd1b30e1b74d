# Path, stall-tree and wire figures of the routed block at one mode and corner

set out [open $::env(CLOSURE_OUT) w]
proc row {args} {
  puts $::out [join $args \t]
}

source [file join [file dirname [info script]] read_signoff_timing.tcl]

# Timer settings of the make include
eval $::env(CLOSURE_SETTINGS)
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Output budgets
# Sign-off counts an output's budget from its reference register's clock arrival on the
# path's own side, late for setup and early for hold, with no pessimism credit. This timer
# takes the capturing side instead, which cost the outputs 3 to 33 ps. Each budget is set
# again against the bare clock edge with that arrival taken off.
set sdc [open $::env(TIMING_SDC)]
set budgets {}
foreach line [split [read $sdc] \n] {
  if {![string match "set_output_delay *" $line]} {
    continue
  }
  if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
      $line -> value clock side reference port]} {
    error "closure figures: an output delay of another form: $line"
  }
  set arrival [get_property [get_pins $reference] arrival_${side}_rise]
  lappend budgets [list [expr {$value - $arrival}] $clock $side $port]
}
close $sdc
foreach budget $budgets {
  lassign $budget value clock side port
  unset_output_delay -$side -clock [get_clocks $clock] [get_ports $port]
}
foreach budget $budgets {
  lassign $budget value clock side port
  set_output_delay $value -$side -clock [get_clocks $clock] -add_delay [get_ports $port]
}

row run $::env(CLOSURE_MODE) $::env(CLOSURE_CORNER)

proc cell_of {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] == 0} {
    return port
  }
  return [get_property $cells ref_name]
}

proc clock_arrival {pin property} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] == 0} {
    return -
  }
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet [get_full_name $cells]/$name]
    if {[llength $clock_pin]} {
      return [format %.6f [get_property $clock_pin $property]]
    }
  }
  return -
}

# Every endpoint with its worst path, setup then hold
set path_count $::env(CLOSURE_PATHS)
foreach side {max min} {
  row worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  set rank 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    row end $side $rank [format %.6f [get_property $end slack]] [get_full_name $start] [get_full_name $finish] \
      [cell_of $start] [cell_of $finish]
    if {$rank > $path_count} {
      continue
    }
    set late [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set early [expr {$side eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
    row clock $side $rank [clock_arrival $start $late] [clock_arrival $finish $early]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      row point $side $rank [get_full_name $pin] [cell_of $pin] [format %.6f [get_property $point arrival]]
    }
  }
}
if {!$::env(CLOSURE_LAYOUT)} {
  row done
  close $out
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc plain {name} {
  string map {\\ {}} $name
}
proc repeater {inst} {
  set view [get_lib_cells -quiet -of_objects [get_cells -quiet [plain [$inst getName]]]]
  expr {[llength $view] == 1 && ([get_property $view is_buffer] || [get_property $view is_inverter])}
}
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}
proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}
proc signal_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return NULL
}
proc term_name {term} {
  return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

# Stall drivers
# The enable of each front stage gate is traced back through buffers and inverters to
# the first cell that computes it. Each lane's gates are expected to meet at one driver.
set stage_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[\d+\]\.u_front\..*\.u_stage_gate\.u_icg$} [plain [$inst getName]]]} {
    lappend stage_gates $inst
  }
}
set drivers {}
foreach gate $stage_gates {
  set term [driver [[$gate findITerm ENA] getNet]]
  while {$term ne "NULL" && [repeater [$term getInst]]} {
    set term [driver [[signal_input [$term getInst]] getNet]]
  }
  if {$term eq "NULL"} {
    error "the enable of [plain [$gate getName]] has no driving cell"
  }
  dict lappend drivers [term_name $term] [plain [$gate getName]]
  set driver_term([term_name $term]) $term
}
row stage_gates [llength $stage_gates]

# Stall tree
# From each driver the net is followed through buffers and inverters. Every other pin on
# the way is a load, and a load on a clock gate's enable records the repeaters passed.
dict for {name gates} $drivers {
  set term $driver_term($name)
  row stall_driver $name [[[$term getInst] getMaster] getName] [llength $gates]
  set loads 0
  set repeaters 0
  set deepest 0
  set queue [list [list [$term getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[repeater $inst]} {
        incr repeaters
        set output [output_of $inst]
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
        continue
      }
      incr loads
      set deepest [expr {max($deepest, $depth)}]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "ENA"} {
        row stall_gate $name [plain [$inst getName]] $depth
      }
    }
  }
  row stall_tree $name $loads $repeaters $deepest

  # Worst paths through the driver
  foreach side {max min} {
    set ends [find_timing_paths -through [get_pins $name] -path_delay $side -group_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 0] {
      row stall_slack $name $side [format %.6f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
  }
}

# Read data nets
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![string match rd_out* [[$term getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [term_name $load]
      }
    }
    row read_net [term_name $term] [plain [$net getName]] [format %.3f $length] {*}$loads
  }
}

# Geometry for the channel and track figures
# Macros, M5 to M7 tracks, supply shapes on M7 and every signal segment on M5 to M7 go
# out in um, and the tables reckon the channels and tiles from them.
proc um {value} {
  format %.4f [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
row die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    row macro [plain [$inst getName]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }
}
set tech [ord::get_db_tech]
foreach {layer axis} {M5 x M6 y M7 x} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  row tracks $layer $axis {*}[lmap position $positions { um $position }]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        row supply M7 [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
      }
    }
  }
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer in {M5 M6 M7}} {
      row segment $layer [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] \
        [plain [$net getName]]
    }
  }
}
row done
close $out
