# Scan chain counts from the RTL package

set package [file join [file dirname [info script]] .. rtl sampler_pkg.sv]
set handle [open $package]
set text [read $handle]
close $handle
if {![regexp {CORE_CHAINS\s*=\s*(\d+)} $text -> ::core_chains] ||
    ![regexp {RING_CHAINS\s*=\s*(\d+)} $text -> ::ring_chains]} {
  utl::error FLW 900 "No CORE_CHAINS or RING_CHAINS in $package."
}
