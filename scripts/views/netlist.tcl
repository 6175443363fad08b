# The hand-off netlist keeps the antenna diodes, which the flow's final netlist leaves out as
# physical-only cells, so that it names every instance and net of the layout's parasitics.
# Cells without a signal pin (fill) carry no net and are left out.
read_db $::env(MARGAM_ODB)

set no_signal {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {!$signals} {
      lappend no_signal [$master getName]
    }
  }
}
write_verilog -remove_cells $no_signal $::env(MARGAM_NETLIST)
