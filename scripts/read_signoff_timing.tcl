# Libraries, layout, constraints and parasitics of a sign-off run

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)

# The effective constraints of sign-off are written in ns and fF, while the kit's Liberty
# counts in ps, so the units are set before they are read. The parasitics are read last,
# because a load set by the constraints would not reach nets already reduced.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
set_operating_conditions -analysis_type on_chip_variation
