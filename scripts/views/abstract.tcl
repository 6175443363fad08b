# LIBRARIES AND PARASITICS
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(MARGAM_ODB)
read_spef $::env(MARGAM_SPEF)

# CONSTRAINTS
# The functional SDC comes without its driving cells, since write_timing_model would count the
# clock port's driving cell into every arc.
read_sdc $::env(MARGAM_SDC)

# The model carries the clock tree's latency to the registers, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name margam_aemb_$corner $::env(MARGAM_LIB)
if {[info exists ::env(MARGAM_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(MARGAM_LEF)
}
