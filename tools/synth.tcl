# Flat synthesis of the shadow sampler at the slow corner
array set arg $argv
file mkdir $arg(out)

set_thread_count 4

# Libraries
read_liberty {*}$arg(libs)
read_lef {*}$arg(lefs)

# Cells barred from mapping
# Every inferred flop must be a DFFHQN, because the layout flow swaps it for its scan twin SDFH.
# DFFHQx4, the falling-edge, set-reset and latch cells have none. The clock gates and the
# synchronizer flops that the RTL instantiates stay all the same (OUT-012 lists them). The
# *xp* and *x1p* cells are barred as the platform bars them in layout. The RVT buffers are
# read only for the port driver of the constraints.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# Registers as written
# Sign-off pairs registers by name with the RTL, so none may be dropped, merged or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $arg(top) -parameter LANES=$arg(lanes) {*}$arg(files)
link_design

# A clock gate whose enable is constant would otherwise be removed.
set_dont_touch [get_cells *u_icg]

# The constraints source the sign-off helper for their port budgets, which lies outside the
# folders that an SDC file may read by default.
read_sdc -read_dir $arg(signoff_dir) $arg(sdc)

synthesize -stages $arg(out)/stages

# Reports
report_results > $arg(out)/results.txt
report_cell_usage > $arg(out)/cells.txt
report_estimate -path_count 4 > $arg(out)/estimate.txt
report_checks -path_delay max -group_path_count 10 -format end > $arg(out)/setup_ends.txt
report_checks -path_delay max -path_count 3 > $arg(out)/setup_paths.txt

# Vt mix
set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $master]} {
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
}
set share [expr {100.0 * $slvt / $total}]
set report [open $arg(out)/vt_mix.txt w]
puts $report [format "standard cells %d\nSLVT cells %d\nSLVT share %.1f%%" $total $slvt $share]
close $report

write_netlist $arg(out)/$arg(top).v
