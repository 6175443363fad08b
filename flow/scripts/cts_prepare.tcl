# SPARE FLOPS
# The tree builder cannot move a dont_touch sink (ODB-0370), so the spare flops are freed until
# cts_repair.tcl, which makes them dont_touch again once the tree is built.
set ::margam_spares_procs_only 1
source $::env(MARGAM_SCRIPTS)/spares.tcl
unset ::margam_spares_procs_only
utl::info FLW 948 "Spare cells before the tree: [margam_spares_dont_touch 0], their flops freed."

# CLOCK ENTRY
# Each clock pin drives one buffer placed beside it, and the tree is built from that buffer's
# output, so that the pin's net is the pin, a short wire and one buffer input. A sg13g2_buf_8
# (0.008 pF of input) leaves room in the pin's budget of 0.025 pF at maximum RC for the wire from
# the pin to the nearest free place in the rows. The buffer and the pin's net are dont_touch,
# so that no repair or buffer removal takes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set entry_master [[ord::get_db] findMaster sg13g2_buf_8]
set segments [margam_row_segments]
foreach clock {clk_video clk_fabric} {
  set bterm [$block findBTerm $clock]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $entry_master clock_entry_$clock]
  set tree_net [odb::dbNet_create $block ${clock}_entry]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # The placed cells within 100 um of the pin, with the macros and keep-outs, are in the way.
  set reach [expr {100 * $dbu}]
  set obstacles {}
  foreach obstacle [margam_obstacles 1] {
    lassign $obstacle x0 y0 x1 y1
    if {$x1 > $x - $reach && $x0 < $x + $reach && $y1 > $y - $reach && $y0 < $y + $reach} {
      lappend obstacles $obstacle
    }
  }
  set spot [margam_find_spot $x $y [$entry_master getWidth] 1 $segments $obstacles]
  if {![llength $spot]} {
    utl::error FLW 949 "No free place for the clock entry buffer of $clock."
  }
  lassign $spot left row_index
  lassign [lindex $segments $row_index] row_y
  $buffer setOrient [lindex [lindex $segments $row_index] 3]
  $buffer setLocation $left $row_y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  utl::info FLW 939 [format "Clock entry buffer of %s at (%.2f, %.2f) um, %.1f um from its pin." $clock \
    [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}] \
    [expr {(abs($left + [$entry_master getWidth] / 2 - $x) + abs($row_y + [$entry_master getHeight] / 2 - $y)) / double($dbu)}]]
}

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
