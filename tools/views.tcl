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
