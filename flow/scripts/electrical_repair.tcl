# NETS OVER A LIMIT
# Nets over a slew or capacitance limit by the current parasitics. Clock nets are left to the
# tree.
proc margam_overloaded_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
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
