# Metal-only ECO: database and netlist of the spliced layout

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/6_final.def
set block [ord::get_db_block]

# Every pin still on a net that it was on, or on a new one
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    utl::warn FLW 1131 "Net [$net getName] has [expr {$pins}] pins and no wiring."
    incr open
  }
}
if {$open} {
  utl::error FLW 1132 "$open nets with pins have no wiring."
}

# Design rules of the whole spliced layout
drt::check_drc -output_file $::env(ECO_OUT)/eco_final_drc.rpt
set handle [open $::env(ECO_OUT)/eco_final_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
if {$violations} {
  utl::error FLW 1137 "$violations design rule violations in the spliced layout, see eco_final_drc.rpt."
}

write_db $::env(ECO_OUT)/6_final.odb

# Fill and taps have no function, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_OUT)/6_final.v

# Parasitics for the reports of the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $::env(ECO_OUT)/6_final.spef

# Scan chains of the final netlist
# Each chain is followed from its scan input through buffers and inverters to the next SI
# pin, and its clock from the first flop back to a clock port. Some links of the chains run
# through a functional inverter of the flop before.
proc next_si {net} {
  set queue [list $net]
  set seen {}
  set found {}
  set ports {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend seen $current
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $seen} {
          lappend queue $out
        }
      }
    }
  }
  return [list $found $ports]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      utl::error FLW 1133 "Clock of [$inst getName] comes from no port."
    }
    if {[$source findITerm A] ne "NULL"} {
      set net [[$source findITerm A] getNet]
    } else {
      set net [[$source findITerm CLK] getNet]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set report [open $::env(ECO_OUT)/scan_chains.txt w]
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set flops {}
  set net [$port getNet]
  while {1} {
    lassign [next_si $net] next ends
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 1134 "Chain $chain branches after [llength $flops] flops."
    }
    set flop [lindex $next 0]
    if {$flop in $flops} {
      utl::error FLW 1135 "Chain $chain loops at [$flop getName]."
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] == 0 || "scan_out\[$chain\]" ni $ends} {
    utl::error FLW 1136 "Chain $chain does not end on scan_out\[$chain\]."
  }
  puts $report "chain $chain [clock_port [lindex $flops 0]] [llength $flops] flops"
}
close $report
