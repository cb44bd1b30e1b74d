# Shadow sampler, three-lane derivative, functional mode (ps, fF)
# Written by scripts/derive_sdc.py from constraints/derived_func.sdc.in: edit those.
#
# Release 1.0's functional constraints at a core period of 1000 ps, with the SRAM's setup
# and hold times derated and each reset bounded by a period of its own clock. The port
# budgets keep 1.0's shares of the core period (45% for frag_* and res_*, 55% for fill_* and
# miss_*, 30% for the core scan ports), and the bounds of one core period on the core reset
# and the commit crossing follow the period. The ring clock and its ports are as in 1.0.

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Built clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan off
# scan_en is held low in functional mode, so the scan flops take their functional data pins
# and the clock gates open on their enables alone.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays take 10% either way. A cell derate leaves
# its setup and hold times as they are, and both grow by 10%, which is the pessimistic side
# of each check.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Fragments and results
set west_inputs [get_ports {frag_data* frag_valid* res_ready*}]
set west_outputs [get_ports {frag_ready* res_data* res_valid*}]
set_input_delay {*}$core_clock -max 450 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 450 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# Fills and misses
set north_inputs [get_ports {fill_data* fill_valid miss_ready}]
set north_outputs [get_ports {fill_ready miss_data* miss_valid}]
set_input_delay {*}$core_clock -max 550 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 550 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports
# Chains 0 to 21 hold core flops and chains 22 and 23 ring flops, so each pair of scan
# ports takes the clock of its chain. Budgets are 30% of that clock.
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 300 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 300 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set ring_scan_inputs [get_ports {scan_in[22] scan_in[23]}]
set ring_scan_outputs [get_ports {scan_out[22] scan_out[23]}]
set_input_delay {*}$ring_clock -max 1500 $ring_scan_inputs
set_input_delay {*}$ring_clock -min 0 $ring_scan_inputs
set_output_delay {*}$ring_clock -max 1500 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0 $ring_scan_outputs

# Asynchronous resets
# rst_n and ring_rst_n come at any time and have no clock, so they get no input delay. Each
# assertion is bounded to one period of its own clock, into the synchronizer flops and
# through their clear and set arcs to the gated handshake outputs.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# The ring outputs already take 2 ns of the ring period outside, so a core period would
# leave the ring reset nothing.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]

# A hold check has no meaning for an input without a clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Commit handshake
# The staging registers are stable from a ring cycle before the request rises until the
# acknowledge has dropped, and the core loads its pending copy only in the cycle after its
# synchronized request rises. Each staging path then only has to settle within one core period.
set staging [get_pins u_ring_node.staging*/CLK]
set pending [get_pins u_commit.pending*/D]
set_max_delay 1000 -ignore_clock_latency -from $staging -to $pending
set_false_path -hold -from $staging -to $pending

# The request into the first core synchronizer stage is bounded alike, so that the stage
# keeps most of a core cycle to settle.
set request [get_pins u_ring_node.commit_request*/CLK]
set request_sync [get_pins u_commit.u_request_sync.first*/D]
set_max_delay 1000 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# The acknowledge into the first ring synchronizer stage has the same bound.
set acknowledge [get_pins u_commit.commit_acknowledge*/CLK]
set acknowledge_sync [get_pins u_ring_node.u_acknowledge_sync.first*/D]
set_max_delay 1000 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync
