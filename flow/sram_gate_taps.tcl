# SRAM clock gates: their drive and their tap on the tree

# The tree builder balances each SRAM's clock gate with the registers and puts a buffer
# between the gate and each macro, so the macro clock arrives two stages after the
# registers that drive the macro inputs, and every input then needs about 50 ps of hold
# buffers at the fast corner. The gate's clock input moves SRAM_GATE_TAP_LEVELS buffers up
# the tree. Each step brings the macro clock earlier by a buffer delay, and takes as much
# from the setup time of the gate's enable.
set block [ord::get_db_block]
set gates 0
set clock_gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
foreach inst $clock_gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }

  set drives_macro 0
  foreach iterm [$gated getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[[[$next getInst] getMaster] isBlock]} {
          set drives_macro 1
        }
      }
    }
  }
  if {!$drives_macro} {
    continue
  }

  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $::env(SRAM_GATE_TAP_LEVELS)} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 970 "The clock of [$inst getName] has no buffer [expr {$level + 1}] levels up."
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  incr gates
}
utl::info FLW 971 "Moved $gates SRAM clock gates $::env(SRAM_GATE_TAP_LEVELS) tree levels up."
