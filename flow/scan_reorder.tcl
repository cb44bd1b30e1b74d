# Scan chain order by clock-tree leaf

# A scan link is a bare QN to SI wire, so its hold slack is the clock-to-output time less
# the skew between the two flops and the derates on the part of their clock paths that
# they do not share. Links under one leaf buffer meet hold at the fast corner without a
# delay cell, so once the tree is built each chain is ordered again leaf by leaf. Every
# chain keeps its flops, its scan ports and its last flop, which stitching chose as a
# legal chain end.

source [file join [file dirname [info script]] scan_setup.tcl]

set block [ord::get_db_block]

# Scan input behind a net, through the buffers and inverter pairs that placement repair
# put on it, and the cells passed on the way
proc scan_successor {net} {
  set passed {}
  set front [list [list $net 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          if {$inverted} {
            utl::error FLW 973 "Scan input of [$inst getName] sees an inverted QN."
          }
          return [list $inst $passed]
        }
        if {[regexp {^(BUF|INV)x} $master -> kind]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend passed $inst
            lappend next [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
          }
        }
      }
    }
    set front $next
  }
  return [list "" $passed]
}

proc clock_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set links 0
set shared_before 0
set shared_after 0
set dropped_buffers {}
for {set chain 0} {$chain < $::core_chains + $::ring_chains} {incr chain} {
  # Walk the chain from its scan input
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [scan_successor $port_net] flop buffers
  if {$flop eq ""} {
    utl::error FLW 970 "Chain $chain has no flop behind its scan input."
  }
  set entry_net [[$flop findITerm SI] getNet]
  set order {}
  while {$flop ne ""} {
    lappend order $flop
    if {[llength $order] > 2000} {
      utl::error FLW 971 "Chain $chain does not end."
    }
    lassign [scan_successor [[$flop findITerm QN] getNet]] flop buffers
    lappend dropped_buffers {*}$buffers
  }

  # Leaves by the mean position of their flops in the old order, the last flop kept last
  set last [lindex $order end]
  set body [lrange $order 0 end-1]
  set members [dict create]
  set position 0
  foreach inst $body {
    dict lappend members [clock_leaf $inst] [list $position $inst]
    incr position
  }
  set groups {}
  dict for {leaf list} $members {
    set sum 0
    foreach member $list {
      incr sum [lindex $member 0]
    }
    lappend groups [list [expr {double($sum) / [llength $list]}] $leaf]
  }
  set new_order {}
  foreach group [lsort -real -index 0 $groups] {
    foreach member [dict get $members [lindex $group 1]] {
      lappend new_order [lindex $member 1]
    }
  }
  lappend new_order $last

  # Shared leaves before and after
  for {set index 1} {$index < [llength $order]} {incr index} {
    incr links
    if {[clock_leaf [lindex $order $index]] eq [clock_leaf [lindex $order [expr {$index - 1}]]]} {
      incr shared_before
    }
    if {[clock_leaf [lindex $new_order $index]] eq [clock_leaf [lindex $new_order [expr {$index - 1}]]]} {
      incr shared_after
    }
  }

  # Each SI straight onto the QN net of the flop before it
  set previous $entry_net
  foreach inst $new_order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
}

# Buffers and inverters that only fed scan inputs, last ones first
set removed 0
set candidates [lsort -unique $dropped_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $candidates {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set candidates $kept
}

utl::info FLW 972 "Scan links under one leaf: $shared_before of $links before, $shared_after after;\
  removed $removed scan buffers and inverters."
