# SRAM INPUTS AT THE END OF LONG WIRES
# The stricter antenna deck counts a diode only where the metal of the layer being etched reaches
# it, and it marked an SRAM input at the end of a long wire in each revision (ratio 247.7 in run
# revision_a_outline, 261.0 on B_ADDR[2] of the FIFO's high macro 411 um from its driver in run
# revision_b_outline, against 200). OpenROAD's antenna check passes them, since it credits the
# driver's diffusion, which joins such a wire only on a higher metal. Each SRAM input whose
# nearest other pin on its net lies more than 200 um away gets a diode of its own just off the
# macro's pin edge, so that the wire discharges beside the gate on the lower metals too.
set ::far_sram_input_distance 200.0

proc margam_far_sram_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest 1e12
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        set other_box [$other getBBox]
        set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2.0 - $x) + \
          abs(([$other_box yMin] + [$other_box yMax]) / 2.0 - $y)}]
        set nearest [expr {min($nearest, $distance)}]
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found_pin bterm_x bterm_y
        if {$found_pin} {
          set nearest [expr {min($nearest, abs($bterm_x - $x) + abs($bterm_y - $y))}]
        }
      }
      if {$nearest / $dbu > $::far_sram_input_distance} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The diode is made in the database and put 10 um off the macro's nearer edge above or below the
# pin, where the detailed placer legalizes it.
proc margam_sram_input_diodes {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set gap [expr {round(10.0 * $dbu)}]
  set index 0
  foreach iterm [margam_far_sram_inputs] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [[$iterm getInst] getBBox]
    set y [expr {$y - [$macro yMin] < [$macro yMax] - $y ? [$macro yMin] - $gap - [$master getHeight] : \
      [$macro yMax] + $gap}]

    set diode [odb::dbInst_create $block $master sram_diode_${tag}$index]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 958 "SRAM inputs more than $::far_sram_input_distance um from every other pin of their net given a diode: $index."
  return $index
}
