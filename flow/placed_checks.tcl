# Checks on the placed block, and its netlist for the equivalence check
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The project's constraints, read again so that a line that matches nothing shows here
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set failures 0

# Unconstrained endpoints
sta::with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
puts "unconstrained endpoints: [string trim $unconstrained]"
if {[string trim $unconstrained] ne ""} {
  incr failures
}

# Macros inside the core, placed and fixed
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside} {
    puts "illegal macro: [$inst getName] ([$inst getPlacementStatus], [$inst getOrient])"
    incr failures
  }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  incr failures
}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "unconnected supply pins: $unconnected"
if {$unconnected > 0} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_power_grid $net: $message"
    incr failures
  }
}

# Netlist for the equivalence check
write_verilog $::env(RESULTS_DIR)/3_place.v

if {$failures > 0} {
  puts "placed checks: $failures failed"
  exit 1
}
puts "placed checks: passed"
