# NETS OVER A LIMIT
# Nets over a slew or capacitance limit by the current parasitics. Clock nets are left to the
# tree.
# OpenSTA's violator list left out a capacitance miss of 0.6 fF (a sg13g2_buf_1 net at 300.6 fF
# against 300 fF, in a clean-clone run of revision B), which its list of the worst pins showed
# as VIOLATED and sign-off's electrical check failed. Capacitance is therefore read from the list
# of the worst pins, met or not, and a pin within margam_cap_margin of its limit counts as over
# it.
set ::margam_cap_margin 0.005
proc margam_overloaded_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set slew_text [sta::redirect_string_end]
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 5000 -digits 5 -no_line_splits
  set cap_text [sta::redirect_string_end]
  set pins {}
  foreach line [split $slew_text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  foreach line [split $cap_text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+\((VIOLATED|MET)\)} $line \
            -> name limit cap slack status]} {
      continue
    }
    if {$cap > $limit * (1.0 - $::margam_cap_margin)} {
      lappend pins $name
    }
  }
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

# SRAM INPUT PINS OVER THEIR SLEW LIMIT
# The SRAM inputs allow 0.38 ns of slew. A net that reaches them only round a macro row keeps a
# long wire whatever drives it, so the pins over the limit get a buffer of their own beside them
# and the long wire drives that buffer's input instead. The result is a dictionary of net names
# and the SRAM pins over the limit on each.
proc margam_far_macro_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq "" || [get_property $pin direction] ne "input" || \
        ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend found [get_full_name $net] $pin
  }
  return $found
}

# The buffer is made in the database, because insert_buffer on an SRAM pin stops the legalizer
# (SIGFPE in pointOffMacro). It is put just off the macro's nearer edge and legalized later.
proc margam_buffer_macro_pins {found tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set index 0
  dict for {name pins} $found {
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {round($x_sum / [llength $pins])}]
    set y [expr {$y_sum / [llength $pins]}]
    set macro [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getBBox]
    set gap [expr {round(10.0 * $dbu)}]
    set y [expr {$y - [$macro yMin] < [$macro yMax] - $y ? [$macro yMin] - $gap - [$master getHeight] : \
      [$macro yMax] + $gap}]

    set net [sta::sta_to_db_net [get_nets $name]]
    set buffer [odb::dbInst_create $block $master macro_pin_${tag}$index]
    set inner [odb::dbNet_create $block macro_pin_net_${tag}$index]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $buffer setLocation $x [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 955 "SRAM input pins over their slew limit given a buffer on $index nets."
  return $index
}
