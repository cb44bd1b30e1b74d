# Shadow sampler, scan shift mode (ps, fF)
# Written by scripts/derive_sdc.py from constraints/shadow_sampler_shift.sdc with the SRAM macro fakeram_256x64: edit those.

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Built clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan on
# scan_en is held high for the whole shift, so every scan flop takes its scan input and
# every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, 30% of each clock.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core ports
# Chains 0 to 21 hold core flops and chains 22 and 23 ring flops.
set core_inputs {frag_data* frag_valid* res_ready* fill_data* fill_valid miss_ready scan_en}
set core_outputs {frag_ready* res_data* res_valid* fill_ready miss_data* miss_valid}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 3000 [get_ports $core_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_clock -max 3000 [get_ports $core_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_outputs]

# Ring ports
set ring_inputs [get_ports {ring_in_data* ring_in_valid scan_in[22] scan_in[23]}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[22] scan_out[23]}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Asynchronous resets
# rst_n and ring_rst_n come at any time and have no clock, so they get no input delay. As in
# functional mode, their assertion is bounded to one core period, into the synchronizer flops
# and through their clear and set arcs to the gated handshake outputs. A hold check has no
# meaning for an input without a clock.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Commit handshake
# The staging registers are stable from a ring cycle before the request rises until the
# acknowledge has dropped, and the core loads its pending copy only in the cycle after its
# synchronized request rises. The bound is that of functional mode, one core period.
set staging [get_pins u_ring_node.staging*/CLK]
set pending [get_pins u_commit.pending*/D]
set_max_delay 1000 -ignore_clock_latency -from $staging -to $pending
set_false_path -hold -from $staging -to $pending

# The request into the first core synchronizer stage is bounded alike.
set request [get_pins u_ring_node.commit_request*/CLK]
set request_sync [get_pins u_commit.u_request_sync.first*/D]
set_max_delay 1000 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# The acknowledge into the first ring synchronizer stage has the same bound.
set acknowledge [get_pins u_commit.commit_acknowledge*/CLK]
set acknowledge_sync [get_pins u_ring_node.u_acknowledge_sync.first*/D]
set_max_delay 1000 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync
