# Hold repair options and power recovery at global route

source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] reset_arcs.tcl]

# The stock helper reports power with both corners loaded, which stops the stage, and the
# repair's own recovery changed nothing on this block's global routes, where the worst
# slack was under 2% of the period. The build recovers by slack instead: every logic cell
# whose output keeps RECOVER_POWER_SLACK of setup slack moves from SLVT to LVT, then one
# size down in its family. Registers and the clock network stay. Changes on paths that end
# below RECOVER_POWER_MARGIN are taken back, the latest first, until none is left, and the
# hold repair then pads the ends that the faster drivers of the smaller cells now miss.

proc recover_power_candidate {inst} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[string match clkbuf* $name] || [regexp {^(ICG|SDF|DFF|DHL|DLL|fakeram)} $master]} {
    return 0
  }
  set db_inst [[ord::get_db_block] findInst $name]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
    return 0
  }
  return 1
}

proc recover_power_allowed {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

# The next smaller allowed size of a master in its family, or nothing
proc recover_power_smaller {master} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> base size suffix vt]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set other [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]x(\\d+)(f?)_ASAP7_75t_$vt\$" $other -> other_size]} {
      continue
    }
    if {$other_size < $size && $other_size > $best_size && [recover_power_allowed $other]} {
      set best $other
      set best_size $other_size
    }
  }
  return $best
}

# A cell by its full name; names hold brackets, which a pattern takes as a set
proc recover_power_instance {name} {
  return [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
}

proc recover_power_output_slack {inst} {
  set slack 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc recover_power_helper {} {
  if {$::env(RECOVER_POWER) == 0} {
    return
  }
  set guard $::env(RECOVER_POWER_SLACK)
  set margin $::env(RECOVER_POWER_MARGIN)
  report_wns
  report_design_area

  set changes {}
  foreach step {vt size} {
    set count 0
    foreach inst [get_cells *] {
      if {![recover_power_candidate $inst]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {$step eq "vt"} {
        if {![string match *_ASAP7_75t_SL $master]} {
          continue
        }
        set target [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
      } else {
        set target [recover_power_smaller $master]
      }
      if {$target eq "" || ![recover_power_allowed $target]} {
        continue
      }
      set slack [recover_power_output_slack $inst]
      if {$slack < $guard} {
        continue
      }
      # A cell on no timed path, such as a buffer of scan_en, which the constraints hold
      # constant, has nothing to bound its slew, so with RECOVER_POWER_TIMED_ONLY it stays.
      if {[info exists ::env(RECOVER_POWER_TIMED_ONLY)] && $::env(RECOVER_POWER_TIMED_ONLY)
          && $slack >= 1e29} {
        continue
      }
      lappend changes [list [get_full_name $inst] $master]
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      incr count
    }
    utl::info FLW 970 "Power recovery, $step: $count cells changed."
  }

  # The hold repair pads the ends that the faster drivers of the smaller cells now miss.
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  detailed_placement

  # Take changes back where paths now end below the margin, the latest first. A cell's
  # handle does not survive its change of master, so changes are kept by name.
  set returned 0
  for {set round 0} {$round < 50} {incr round} {
    if {[sta::worst_slack_cmd max] * 1e12 >= $margin} {
      break
    }
    set before [llength $changes]
    set kept {}
    foreach change [lreverse $changes] {
      lassign $change name master
      set inst [recover_power_instance $name]
      if {[recover_power_output_slack $inst] < $margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        incr returned
      } else {
        lappend kept $change
      }
    }
    set changes [lreverse $kept]
    if {[llength $changes] == $before} {
      break
    }
  }
  utl::info FLW 971 "Power recovery: [llength $changes] changes kept, $returned taken back."
  if {$returned > 0} {
    detailed_placement
  }

  # Ends that still miss the margin through cells the recovery left alone, such as the
  # hold buffers, go to the setup repair.
  if {[sta::worst_slack_cmd max] * 1e12 < $margin} {
    repair_timing -setup -setup_margin $margin
    detailed_placement
  }
  report_wns
  report_design_area
}
