# CLOCK GATES FROM REGISTER ENABLES
# The kit has no enable flop, so every register that holds its value costs a mux. The stock
# script has no hook between fine mapping and flop mapping, so dfflibmap is wrapped here and
# runs clockgate first. An enable shared by fewer than eight flops keeps its muxes, because a
# gate then fills less than one leaf cluster of the clock tree (CTS_CLUSTER_SIZE) and adds a
# branch and an enable path for a small saving. The test enable is tied low here and moved to
# scan_enable in the scan step.
yosys -import
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
  stock_dfflibmap {*}$args
}

# REGISTER NAMES OF UNPACKED ARRAYS
# An unpacked array written by constant index (the jitter buffer's bank registers, the
# parser's header bytes) is read as a memory. Left to the stock script, memory_share merges
# its write ports into wider words, and memory_map then names the flops after the merged
# words: bank_address became two rows of 32 bits instead of eight of 8, so sign-off's rtl
# check paired bank 1's address with the wrong bits (run revision_a_signoff). Mapping each
# memory to flops right after the hierarchy is read, without widening, keeps one register
# per array element under the RTL's name.
rename hierarchy stock_hierarchy
proc hierarchy {args} {
  stock_hierarchy {*}$args
  memory -nowiden
}

source $::env(SCRIPTS_DIR)/synth.tcl
