# SPARE FLOPS
# The tree builder cannot move a dont_touch sink (ODB-0370), so the spare flops are freed until
# cts_repair.tcl, which makes them dont_touch again once the tree is built.
set ::margam_spares_procs_only 1
source $::env(MARGAM_SCRIPTS)/spares.tcl
unset ::margam_spares_procs_only
utl::info FLW 948 "Spare cells before the tree: [margam_spares_dont_touch 0], their flops freed."

# SRAM CLOCK PINS
# The tree builder would balance the SRAM clock pins with the register leaves. They are taken
# off their nets here, so that the tree holds only registers and gates, and cts_repair.tcl hangs
# them back on the finished tree about 1 ns ahead of the register leaves.
set ::margam_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    lappend ::margam_sram_clock_pins [list [$iterm getName] [get_property $clocks name]]
    $iterm disconnect
  }
}
utl::info FLW 940 "SRAM clock pins taken off the tree: [llength $::margam_sram_clock_pins]."
