# Metal-only ECO on a routed block: a change mapped onto spare cells, rewired in place
#
# Only connections change. Every net whose pins change loses its wiring here and is routed
# again in a scratch session (spare_route.tcl), so a touched net may have no shape on a held
# layer. Where a signal has buffered copies, the copy nearest the reading spare that keeps
# off the held layers is taken.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set held_layers $::env(ECO_HELD_LAYERS)
set out $::env(ECO_OUT)
file mkdir $out

# Names and lookups
# Names in the database keep the DEF's escapes, so lookups use the plain form.
set insts [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  dict set insts $plain $inst
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $plain -> register]} {
    dict set registers $register $inst
  }
}

proc find_instance {name} {
  if {[dict exists $::registers $name]} {
    return [dict get $::registers $name]
  }
  if {[dict exists $::insts $name]} {
    return [dict get $::insts $name]
  }
  utl::error FLW 1101 "No instance or register $name."
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1102 "[$inst getName] has no pin $pin."
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUFx* [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Shapes on held layers
# A via counts by its upper layer, so V5 counts with M6.
source [file join [file dirname [info script]] wire_shapes.tcl]

proc held_shapes {net} {
  set count 0
  foreach shape [wire_shapes $net] {
    if {[shape_layer $shape] in $::held_layers} {
      incr count
    }
  }
  return $count
}

# Buffered copies
# Every net joined to this one through buffers, up to the logic driver and down to the
# leaves, carries the same value.
proc buffer_class {net} {
  while {[set inst [driver $net]] ne "NULL" && [is_buffer $inst]} {
    set net [pin_net $inst A]
  }
  set class [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL" && $next ni $class} {
          lappend class $next
          lappend queue $next
        }
      }
    }
  }
  return $class
}

# The copy nearest a point that keeps off the held layers, measured to its nearest pin
proc nearest_copy {nets x y} {
  set best NULL
  set best_distance inf
  foreach net $nets {
    if {[held_shapes $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# Signals of the block
set signals [dict create]
set new_nets [dict create]
set touched [dict create]
set log [open $out/eco_map.txt w]

proc signal {name kind args} {
  switch $kind {
    qn {
      set net [pin_net [find_instance [lindex $args 0]] QN]
    }
    net {
      set net [pin_net [find_instance [lindex $args 0]] [lindex $args 1]]
    }
    path {
      set args [lassign $args start pin]
      set net [pin_net [find_instance $start] $pin]
      foreach step $args {
        lassign $step master input
        set inst [driver $net]
        while {$inst ne "NULL" && [is_buffer $inst]} {
          set inst [driver [pin_net $inst A]]
        }
        if {$inst eq "NULL" || ![string match ${master}_* [[$inst getMaster] getName]]} {
          utl::error FLW 1103 "Signal $name: the path from $start/$pin does not reach a $master."
        }
        set net [pin_net $inst $input]
      }
    }
    default {
      utl::error FLW 1104 "Signal $name: unknown kind $kind."
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 1105 "Signal $name is on no net."
  }
  dict set ::signals $name $net
}

# Spare cells and their outputs
set gates {}
set flops {}
set rewires {}

proc spare_instance {name} {
  if {![string match spare_* $name] || ![dict exists $::insts $name]} {
    utl::error FLW 1106 "$name is not a spare cell."
  }
  set inst [dict get $::insts $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 1107 "Spare $name already drives [[$iterm getNet] getName]."
    }
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_$name]
  if {$net eq "NULL"} {
    utl::error FLW 1108 "Net eco_$name exists already."
  }
  dict set ::signals $name $net
  dict set ::new_nets [$net getName] 1
  return $net
}

proc gate {spare output inputs} {
  set inst [spare_instance $spare]
  new_net $output
  lappend ::gates [list $inst $output $inputs]
}

proc flop {spare register clock next} {
  set inst [spare_instance $spare]
  new_net ${register}_n
  lappend ::flops [list $inst $register $clock $next]
}

proc rewire {instance pin signal} {
  lappend ::rewires [list [find_instance $instance] $pin $signal]
}

source $::env(ECO_MAP)

# Connections
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc signal_net {name inst} {
  if {![dict exists $::signals $name]} {
    utl::error FLW 1109 "Unknown signal $name."
  }
  set net [dict get $::signals $name]
  if {[dict exists $::new_nets [$net getName]]} {
    return $net
  }
  set copy [nearest_copy [buffer_class $net] {*}[center $inst]]
  if {$copy eq "NULL"} {
    utl::error FLW 1110 "Signal $name has no copy off the held layers."
  }
  return $copy
}

proc connect_inputs {inst inputs} {
  foreach {pin name} $inputs {
    set net [signal_net $name $inst]
    move_pin $inst $pin $net
    puts $::log "  [$inst getName]/$pin $name [$net getName]"
  }
}

# Gates
foreach entry $gates {
  lassign $entry inst output inputs
  set net [dict get $signals $output]
  [output_iterm $inst] connect $net
  puts $log "[$inst getName] [[$inst getMaster] getName] drives [$net getName]"
  connect_inputs $inst $inputs
}

# Flops
# A new register hangs on the nearest leaf of its clock's free tree, takes scan_en from
# the nearest copy, and joins the scan chain of a register on the same leaf, just ahead
# of it, so that the link has no skew.
proc leaf_nets {clock} {
  set port [$::block findBTerm $clock]
  set leaves {}
  foreach net [buffer_class [$port getNet]] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc chain_of {inst} {
  set length 0
  while {1} {
    set net [pin_net $inst SI]
    set source [driver $net]
    while {$source ne "NULL" && [$source findITerm SI] eq "NULL"} {
      set net [pin_net $source A]
      set source [driver $net]
    }
    if {$source eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $length]
      }
      utl::error FLW 1111 "Scan path of [$inst getName] ends on no port."
    }
    set inst $source
    incr length
  }
}

set chains {}
foreach entry $flops {
  lassign $entry inst register clock next
  set qn [dict get $signals ${register}_n]
  [$inst findITerm QN] connect $qn
  puts $log "[$inst getName] [[$inst getMaster] getName] holds $register, QN drives [$qn getName]"
  connect_inputs $inst [list D $next]

  set leaf [nearest_copy [leaf_nets $clock] {*}[center $inst]]
  if {$leaf eq "NULL"} {
    utl::error FLW 1112 "No leaf of $clock off the held layers."
  }
  move_pin $inst CLK $leaf
  puts $log "  [$inst getName]/CLK [$leaf getName]"

  set scan_enable [nearest_copy [buffer_class [[$block findBTerm scan_en] getNet]] {*}[center $inst]]
  move_pin $inst SE $scan_enable
  puts $log "  [$inst getName]/SE [$scan_enable getName]"

  lassign [center $inst] x y
  set next_flop NULL
  set best inf
  foreach iterm [$leaf getITerms] {
    set sink [$iterm getInst]
    if {[string match spare_* [$sink getName]] || [$sink findITerm SI] eq "NULL"} {
      continue
    }
    if {[held_shapes [pin_net $sink SI]]} {
      continue
    }
    lassign [center $sink] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best} {
      set best $distance
      set next_flop $sink
    }
  }
  if {$next_flop eq "NULL"} {
    utl::error FLW 1113 "No register on [$leaf getName] to stitch [$inst getName] ahead of."
  }
  lassign [chain_of $next_flop] port position
  move_pin $inst SI [pin_net $next_flop SI]
  move_pin $next_flop SI $qn
  lappend chains [list $port $position [$inst getName] [$next_flop getName]]
  puts $log "  [$inst getName]/SI from [[pin_net $inst SI] getName], ahead of [$next_flop getName] on $port"
}

# Rewired pins
foreach entry $rewires {
  lassign $entry inst pin name
  set net [dict get $signals $name]
  move_pin $inst $pin $net
  puts $log "[$inst getName]/$pin now on [$net getName]"
}
close $log

# Touched nets
# Each loses its wiring, so none may reach a held layer.
set names [lsort [dict keys $touched]]
set list [open $out/eco_touched_nets.txt w]
foreach name $names {
  set net [$block findNet $name]
  if {[held_shapes $net]} {
    utl::error FLW 1114 "Touched net $name has shapes on held layers."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list

set stitched [open $out/eco_chains.txt w]
foreach chain $chains {
  puts $stitched $chain
}
close $stitched

write_def $out/eco_edit.def
utl::info FLW 1115 "[llength $gates] gates and [llength $flops] flops wired, [llength $names] nets to route."
