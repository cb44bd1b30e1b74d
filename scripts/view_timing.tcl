# Flat timing of the routed block where the timing models are compared (OpenROAD commands only)

set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Views and the constraints of the models
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $out/shadow_sampler.v
link_design shadow_sampler
read_spef $out/shadow_sampler_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Ports and their clocks
# Every data port is timed, each against the clock of its interface. The ring interface,
# ring_rst_n and scan chains 22 and 23 run on the ring clock, everything else on the core
# clock.
set clocks {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set clock [expr {[regexp {^ring_|^scan_(in|out)\[2[23]\]$} $name] ? "ring_clk" : "clk"}]
  dict set clocks $name $clock
}

# Conditions of the model
# The model leaves the clock uncertainty to the top level, and its delay arcs are nominal,
# since the top level derates them as any other cell. Its checks hold the derates.
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
dict for {port clock} $clocks {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

proc worst {ends property pick} {
  set found none
  foreach end $ends {
    set value [get_property $end $property]
    if {$found eq "none" || [expr {$pick eq "max" ? $value > $found : $value < $found}]} {
      set found $value
    }
  }
  return $found
}

# Setup arc of an input, the largest over its path ends
# A bound set with -ignore_clock_latency (the resets) leaves the capture clock's latency
# out of the slack. The models count it in, so it is taken off here.
proc setup_arc {ends} {
  set found none
  foreach end $ends {
    set value [expr {[sta::time_sta_ui [$end target_clk_time]] - [get_property $end slack]}]
    if {[$end is_path_delay] && [$end target_clk_delay] == 0} {
      set clock_pin [get_property $end endpoint_clock_pin]
      set value [expr {$value - [get_property $clock_pin arrival_min_rise]}]
    }
    if {$found eq "none" || $value > $found} {
      set found $value
    }
  }
  return $found
}

# Arcs as port, kind, edge, slew and value in ps, or "none" where no path is timed
set arcs [open $::env(VIEWS_ARCS) w]
foreach derated {1 0} {
  if {!$derated} { unset_timing_derate }
  foreach slew {40 160} {
    set_input_transition $slew [all_inputs]
    dict for {port clock} $clocks {
      set object [get_ports $port]
      set input [expr {[get_property $object direction] eq "input"}]
      if {$input != $derated} continue
      foreach edge {rise fall} {
        if {$input} {
          set setup [setup_arc [find_timing_paths -${edge}_from $object -path_delay max \
                                  -group_path_count 100]]
          set hold [worst [find_timing_paths -${edge}_from $object -path_delay min] slack min]
          if {$hold ne "none"} { set hold [expr {-$hold}] }
          puts $arcs "$port setup $edge $slew $setup"
          puts $arcs "$port hold $edge $slew $hold"
        } else {
          set late [worst [find_timing_paths -${edge}_to $object -path_delay max] arrival max]
          set early [worst [find_timing_paths -${edge}_to $object -path_delay min] arrival min]
          puts $arcs "$port late $edge $slew $late"
          puts $arcs "$port early $edge $slew $early"
        }
      }
    }
  }
}
close $arcs
