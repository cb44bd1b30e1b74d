# Hand-off views of the shadow sampler at one corner (laypnr)

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)

# Libraries and database
# Only this corner's Liberty is loaded. With both corners in one session the fast model
# takes the slow clock-to-output, which hides hold misses at the top level.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# Parasitics
# The platform has one set of extraction rules, which both corners use. The functional
# session extracts them, and a shift session reads that corner's SPEF again.
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX)
  write_spef $out/shadow_sampler_$corner.spef
}
read_spef $out/shadow_sampler_$corner.spef

# Constraints
# The SDC has no set_driving_cell lines, because the timing model would count the port
# driver into every arc. The source latency is zeroed for the same reason.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing model
# A shift model has a library name of its own, so that the top level can read it beside
# the functional one. The cell keeps the block's name.
set model [expr {$mode eq "func" ? "shadow_sampler_$corner" : "shadow_sampler_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name shadow_sampler $out/$model.lib

# Setup of the inputs at the slews of their tables
# The writer times each input's own wire at a step input for every slew of its setup
# tables, while flat timing lets the late wire delay grow with the slew, by up to 3.1 ps on
# the longest port nets. The early delay does not grow, so the hold arcs already agree.
# Each setup value is raised by the growth at its column's slew, the largest over the
# wire's loads.
set file [open $out/$model.lib]
set lines [split [read -nonewline $file] \n]
close $file

set axes {}
set columns {}
set slews {}
set pin ""
set kind ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} continue
  if {[regexp {^\s*variable_2 : (\w+);} $line -> variable]} {
    dict set columns $template $variable
  }
  if {[regexp {^\s*index_2\("([^"]*)"\)} $line -> axis]} {
    if {$pin ne ""} { error "views: a table of $pin has an index of its own" }
    dict set axes $template [split $axis ,]
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} { set kind "" }
  regexp {^\s*timing_type : (\w+);} $line -> kind
  if {$kind eq "setup_rising" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge table]} {
    if {![dict exists $columns $table] || [dict get $columns $table] ne "constrained_pin_transition"} {
      error "views: the setup tables of $pin have no input slew across their columns"
    }
    dict lappend slews $pin 0 {*}[dict get $axes $table]
  }
}

set ports {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[dict exists $slews $name]} {
    dict set ports $name $port
    dict set slews $name [lsort -real -unique [dict get $slews $name]]
  }
}
set_input_delay 0 -add_delay -clock [lindex [all_clocks] 0] [dict values $ports]

# Late arrivals at the loads of each input, one slew of every input a pass
set arrivals {}
set passes [tcl::mathfunc::max {*}[lmap list [dict values $slews] { llength $list }]]
for {set pass 0} {$pass < $passes} {incr pass} {
  dict for {name port} $ports {
    set slew [lindex [dict get $slews $name] $pass]
    if {$slew ne ""} { set_input_transition $slew $port }
  }
  dict for {name port} $ports {
    set slew [lindex [dict get $slews $name] $pass]
    if {$slew eq ""} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      foreach edge {rise fall} {
        dict set arrivals $name $edge $slew [get_full_name $load] [get_property $load arrival_max_$edge]
      }
    }
  }
}

# Growth over the step input
# Loads held constant by case analysis have no finite arrival and add nothing.
set growth {}
set largest 0.0
set largest_port none
dict for {name edges} $arrivals {
  dict for {edge by_slew} $edges {
    set step [dict get $by_slew 0]
    dict for {slew loads} $by_slew {
      set add 0.0
      dict for {load arrival} $loads {
        set base [dict get $step $load]
        if {[string is double -strict $arrival] && [string is double -strict $base]
            && abs($arrival) < 1e9 && abs($base) < 1e9} {
          set add [expr {max($add, $arrival - $base)}]
        }
      }
      dict set growth $name $edge $slew $add
      if {$add > $largest} {
        set largest $add
        set largest_port $name
      }
    }
  }
}

# Raised setup tables
set edited {}
set raised 0
set pin ""
set kind ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} { set kind "" }
  regexp {^\s*timing_type : (\w+);} $line -> kind
  if {$kind eq "setup_rising" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge table]} {
    set axis [dict get $axes $table]
  }
  if {$kind eq "setup_rising" && [dict exists $growth $pin]
      && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
    set row {}
    foreach value [split $values ,] slew $axis {
      set add [dict get $growth $pin $edge $slew]
      if {$add >= 0.005} {
        set value [string trimright [string trimright [format %.2f [expr {$value + $add}]] 0] .]
        if {$value eq "-0"} { set value 0 }
        incr raised
      }
      lappend row $value
    }
    set line $head[join $row ,]$tail
  }
  lappend edited $line
}
set file [open $out/$model.lib w]
puts $file [join $edited \n]
close $file
utl::info FLW 1040 [format "Setup of %d inputs: %d values raised by the growth of their wire's delay with slew, at most %.2f ps (%s)." \
  [dict size $ports] $raised $largest $largest_port]

# Abstract and netlist
# The reserved M7 tracks are released first, and the shapes keep their own outline
# instead of blocking whole layers, so the top level can route over the block.
if {$mode eq "func" && $corner eq "slow"} {
  source [file join [file dirname [info script]] .. flow release_tracks.tcl]
  write_abstract_lef -bloat_factor 0 $out/shadow_sampler.lef

  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/shadow_sampler.v
}
