# LIBRARIES AND PARASITICS
# One corner a session, because with several corners loaded the fast view takes the slow
# clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(MARGAM_CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$macros.lib
}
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
