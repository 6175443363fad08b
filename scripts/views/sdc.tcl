# LIBRARIES AND PARASITICS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow fast
foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} macros {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $sram/lib/${macro}_$macros.lib
  }
}
read_verilog $::env(MARGAM_NETLIST)
link_design margam_aemb
read_spef -corner slow $::env(MARGAM_SPEF_SLOW)
read_spef -corner fast $::env(MARGAM_SPEF_FAST)

# CONSTRAINTS
# The mode SDC places each port budget at the register clock pin nearest the mean arrival at
# both corners, so both are loaded here. write_sdc then gives that pin, and every other object,
# by name.
set ::clock_tree_built 1
read_sdc flow/constraints/margam_$::env(MARGAM_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(MARGAM_SDC_OUT)
