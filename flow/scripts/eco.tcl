source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(MARGAM_SDC)
source $::env(MARGAM_SCRIPTS)/scan_ports.tcl
source $::env(MARGAM_SCRIPTS)/electrical_repair.tcl
source $::env(MARGAM_SCRIPTS)/antenna_diodes.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A net with the name of an instance breaks both the SPEF reader (its nodes read as pins of the
# instance) and Verilog readers of the final netlist, so such a net is renamed.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 966 "Nets renamed apart from instances: $renamed."

# SUPPLIES OF DONT_TOUCH CELLS
# global_connect leaves dont_touch cells alone, so the spare cells and the clock entry buffers
# reached the routed database with their supply pins on no net (3,164 pins in run
# release_1_1_a). They are freed for one global_connect.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^(spare_|clock_entry_)} [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::info FLW 977 "Supply pins connected on [llength $kept] dont_touch cells."
set routed $::env(RESULTS_DIR)/5_3_fillcell.odb
if {$renamed} {
  set routed $::env(OBJECTS_DIR)/5_4_eco_renamed.odb
  write_db $routed
}

# Parasitics of a written database, extracted in a session of its own because extract_parasitics
# drops the router's patches from the database in memory. The kit's rules are nominal, so the
# capacitance takes the spread of its other rule sets, 1.12 at the slow corner and 0.88 at the
# fast one, as at sign-off.
proc margam_parasitics {odb name} {
  set nominal $::env(OBJECTS_DIR)/$name.spef
  exec env MARGAM_ODB=$odb MARGAM_SPEF=$nominal $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    $::env(MARGAM_SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
  set file [open $nominal]
  set text [read $file]
  close $file
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    utl::error FLW 964 "$nominal does not give its capacitance in 1 PF units."
  }
  foreach corner {slow fast} scale {1.12 0.88} {
    set path $::env(OBJECTS_DIR)/${name}_$corner.spef
    set file [open $path w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner $path
  }
}

# Centre of a pin's shapes, in microns.
proc margam_pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Signal nets on the 50 worst failing setup paths whose driver is a gate of the smallest size
# (no stronger cell of its function to resize to) or an SRAM output, and whose pins span more than
# 100 um, half-perimeter.
proc margam_weak_nets {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {![$master isBlock] && (![regexp {_1$} [$master getName]] || \
          [regexp {^sg13g2_(buf|dlygate|inv|slgcp|sdf|dfr)} [$master getName]])} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
        continue
      }
      set x_min 1e12
      set y_min 1e12
      set x_max -1e12
      set y_max -1e12
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
      }
      if {($x_max - $x_min + $y_max - $y_min) / double($dbu) > 100.0} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# SRAM clock pins that lead the mean register clock arrival by more than 1.15 ns at the slow
# corner. The tree script sets the lead to 1.0 ns by placement estimates, and the packet FIFO's
# pins came out at 1.216 to 1.272 ns once routed (run revision_a_signoff), against the plan's
# window of 0.8 to 1.2 ns. Pins that lead by less than ::late_lead go to ::late_sram_pins: bank 5's
# tap missed its wanted arrival by 0.227 ns in release_1_1_a's tree and read 0.758 ns routed.
proc margam_early_sram_pins {} {
  set pins {}
  set ::late_sram_pins {}
  foreach clock {clk_video clk_fabric} {
    set leaves {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      # A two-port SRAM is a register of both clocks: keep only its pin of this one.
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match RM_IHPSG13_* $master]} {
        lappend macro_pins $pin
      } elseif {![string match sg13g2_slgcp* $master]} {
        lappend leaves [get_property $pin arrival_max_rise]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}]
    foreach pin $macro_pins {
      set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
      utl::info FLW 971 [format "%s leads %s by %.3f ns." [get_full_name $pin] $clock $lead]
      if {$lead > 1.15} {
        lappend pins $pin
      } elseif {$lead < $::late_lead} {
        lappend ::late_sram_pins $pin
      }
    }
  }
  return $pins
}

# insert_buffer stops on a net with a dont_touch load, and the spare flops are dont_touch (leaves
# of the clock trees). They keep their cell and place, so they are freed for the insertion alone.
proc margam_insert_buffer {net_name args} {
  set kept {}
  foreach iterm [[sta::sta_to_db_net [get_nets $net_name]] getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  insert_buffer {*}$args
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

# EXTRACTED TIMING
# Worst slacks, overloaded nets and far clock pins of a written database by its own extraction.
# The tree builder hangs a few registers far from their tree buffer (up to 0.6 mm), while
# sign-off allows 150 ps of clock slew at the typical corner. A register clock pin read 0.1996 ns
# at the slow corner and 162.7 ps at the typical one in run revision_a_clean, and the slow over
# typical ratio of the pins over 120 ps there was 1.23 to 1.39, so a pin over 0.17 ns at the
# slow corner counts as far (at most 138 ps typical by the lowest ratio).
set ::far_clock_slew 0.17
proc margam_measure {odb name} {
  margam_parasitics $odb $name
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 1 -digits 3
  # The 20 worst setup endpoints and the 5 worst hold ones, with their clock paths, for reading
  # after the run; the log keeps only the worst.
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_4_eco_${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_4_eco_${name}_hold.rpt
  set ::overloaded [margam_overloaded_nets]
  set ::far_macro_pins [margam_far_macro_pins]
  set ::setup_slack [sta::format_time [sta::worst_slack_cmd max] 3]
  set ::hold_slack [sta::format_time [sta::worst_slack_cmd min] 3]
  set ::weak_nets [margam_weak_nets]
  set ::early_sram_pins [margam_early_sram_pins]
  set ::far_sram_inputs [margam_far_sram_inputs]
  set ::far_pins {}
  foreach clock {clk_video clk_fabric} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property $pin slew_max] > $::far_clock_slew} {
        dict lappend ::far_pins [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
}

# A late SRAM pin is moved up the tree onto a trunk net, whose whole subtree then arrives later
# (0.078 ns at the launch of a failing path in run release_2_0_close_a), which the repair of the
# same round cannot see. Pins are therefore moved up at 0.85 ns on the routed database only, and
# in later rounds only when they leave the plan's window: run release_2_0_regrid_a moved two
# pins that read 0.807 and 0.828 ns up again in round 2, and setup fell from -0.045 to -0.140 ns.
set ::late_lead 0.85
margam_measure $routed 5_4_eco_before
set ::late_lead 0.80
utl::info FLW 960 [format "Routed: setup %.3f ns, hold %.3f ns, %d nets over a slew or capacitance limit." \
  $setup_slack $hold_slack [llength $overloaded]]
utl::info FLW 967 "Clock nets with register pins over $::far_clock_slew ns of slew: [dict size $far_pins]."
utl::info FLW 959 "SRAM inputs more than $::far_sram_input_distance um from every other pin of their net: [llength $far_sram_inputs]."

# REPAIR
# Cells that exist now are locked, so that detailed placement moves only new and resized ones
# and the router has few nets to redo. Hold keeps 0.05 ns, since this extraction and sign-off's
# differ by a few tens of picoseconds.
set hold_margin 0.05
set hold_floor 0.02
if {$setup_slack >= 0.0 && $hold_slack >= $hold_margin && ![llength $overloaded] && ![dict size $far_pins] && \
    ![llength $early_sram_pins] && ![llength $::late_sram_pins] && ![llength $far_sram_inputs] && \
    ![check_antennas] && \
    [$block findInst scan_hold_0] ne "NULL"} {
  utl::info FLW 961 "Nothing to repair, the routed database is kept."
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Rerouting the repaired nets moves their parasitics, and in one run a path repaired to +0.03 ns
# read -0.08 ns once routed. Each round extracts the routed result again and repairs what is
# left, up to three rounds.
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental

  # A database stitched before the scan ports got buffers at placement gets them here.
  margam_buffer_scan_ports ${round}_

  # The flow constraints leave the scan inputs untimed for hold, while shift mode times them from
  # the mean clock arrival, and the first register of a chain can sit late on a gated branch
  # (-0.021 ns at the fast corner in one run). Each scan input therefore reaches its chain through
  # a delay cell, which the 20 ns shift period easily affords.
  if {$round == 1} {
    set hold_cells 0
    foreach bterm [$block getBTerms] {
      if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      # Behind every port buffer, of which revision B has two in a row
      set inner [$bterm getNet]
      set following 1
      while {$following} {
        set following 0
        foreach iterm [$inner getITerms] {
          if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set inner [[[$iterm getInst] findITerm X] getNet]
            set following 1
            break
          }
        }
      }
      set pins {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$inner getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "SCD"} {
          lappend pins $pin
        }
      }
      if {[llength $pins]} {
        insert_buffer -load_pins $pins -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name scan_hold_$hold_cells \
          -net_name scan_hold_net_$hold_cells
        incr hold_cells
      }
    }
    utl::info FLW 969 "Scan inputs given a hold delay cell: $hold_cells."
  }

  # Routed nets over a slew or capacitance limit get a strong buffer at their driver, as at global
  # route, and SRAM input pins over their limit a buffer beside them. repair_design has no
  # parasitics for the nets that it makes here and sized a buffer for a net of 0.38 pF as
  # sg13g2_buf_1, which cost 1.5 ns of setup.
  # The buffer goes to the driver's pin rather than to the cell's origin: for an SRAM output the
  # origin is the macro's far corner, and a buffer there left the net as long as before (bank 7's
  # A_DOUT[26] at 76.56 fF against 64 fF in run revision_b_refit).
  margam_buffer_macro_pins $far_macro_pins ${round}_
  set index 0
  foreach name $overloaded {
    if {[dict exists $far_macro_pins $name]} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    margam_insert_buffer $name -net $name -buffer_cell sg13g2_buf_8 -location [margam_pin_location $driver] \
      -buffer_name eco_drive_${round}_$index -net_name eco_drive_net_${round}_$index
    incr index
  }

  # A single-size gate or an SRAM output that drives a long wire on a failing setup path gets a
  # buffer at its pin, so that it drives one buffer input rather than the wire. repair_timing
  # does not do this when it cannot resize the gate: an sg13g2_o21ai_1 and an sg13g2_xnor2_1 on
  # 230 um and 120 um of wire stayed at -0.027 ns with RSZ-0075 (run eco_rounds).
  set index 0
  foreach name $weak_nets {
    set net [get_nets -quiet $name]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [lsearch -exact $overloaded $name] >= 0 || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    insert_buffer -net $name -buffer_cell sg13g2_buf_4 -location [margam_pin_location $driver] \
      -buffer_name eco_long_${round}_$index -net_name eco_long_net_${round}_$index
    incr index
  }
  utl::info FLW 970 "Weak drivers on long wires given a buffer: $index."

  # The far register pins of a clock net get a buffer of their own at their centre.
  set index 0
  dict for {net_name pins} $far_pins {
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    margam_insert_buffer [get_full_name [get_nets -of_objects [lindex $pins 0]]] -load_pins $pins -buffer_cell sg13g2_buf_16 \
      -location [list [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]] \
      -buffer_name eco_clock_${round}_$index -net_name eco_clock_net_${round}_$index
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr index
  }

  # An SRAM clock pin that leads by more than 1.15 ns gets a small buffer in front of it, about
  # 0.1 ns at the slow corner; each round measures again.
  set index 0
  foreach pin $early_sram_pins {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_1 -location [margam_pin_location $pin] \
      -buffer_name eco_sram_clock_${round}_$index -net_name eco_sram_clock_net_${round}_$index
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    incr index
  }
  utl::info FLW 972 "SRAM clock pins delayed: $index."

  # An SRAM clock pin that leads by less than ::late_lead is clocked earlier: the first buffer of the
  # chain that the tree script hung it from moves from its tap to the net that drives the tap's
  # buffer, one level up the tree (0.12 to 0.15 ns at the slow corner). Its nets are rerouted
  # with the new cells' nets.
  set retapped {}
  foreach pin $::late_sram_pins {
    # The chain is followed up while each net has one load besides antenna diodes, so that a tap
    # shared with other pins stays where it is.
    set net [[sta::sta_to_db_pin $pin] getNet]
    set first ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          incr loads
        }
      }
      set driver [[$net getFirstOutput] getInst]
      if {$loads != 1 || (![string match early_clock_* [$driver getName]] &&
                          ![string match eco_sram_clock_* [$driver getName]])} {
        break
      }
      set first $driver
      set net [[$driver findITerm A] getNet]
    }
    set tap_driver [expr {$net eq "NULL" || [$net getFirstOutput] eq "NULL" ? "NULL" : [[$net getFirstOutput] getInst]}]
    if {$first eq "" || $tap_driver eq "NULL" || ![string match sg13g2_buf_* [[$tap_driver getMaster] getName]] ||
        [string match clock_entry_* [$tap_driver getName]]} {
      utl::warn FLW 974 "[get_full_name $pin] leads by too little and has no tap to move up from."
      continue
    }
    set parent [[$tap_driver findITerm A] getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      utl::warn FLW 975 "[get_full_name $pin] leads by too little, and the net above its tap drives $loads pins."
      continue
    }
    set input [$first findITerm A]
    $input disconnect
    $input connect $parent
    lappend retapped $first
    utl::info FLW 976 "[get_full_name $pin]: [$first getName] moved from [$net getName] to [$parent getName]."
  }

  margam_sram_input_diodes ${round}_

  # Antenna diodes count as loads in the timer but not at sign-off, so a net that is over the
  # fanout limit by its diodes alone is left to itself by the timing repair. This comes after the
  # buffers above, because insert_buffer fails on a net that is marked do-not-touch.
  set diode_nets {}
  foreach net [$block getNets] {
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$diodes > 0 && $loads <= 8 && $loads + $diodes > 8 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend diode_nets $net
    }
  }
  utl::info FLW 965 "Nets over the fanout limit by their diodes alone: [llength $diode_nets]."

  repair_timing -setup -setup_margin 0.03 -match_cell_footprint -verbose
  repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
  # The repair's own estimate, with the extracted parasitics on unchanged nets and placement
  # estimates on new ones, before the changed nets are routed again.
  utl::info FLW 978 [format "ECO round %d before routing (estimate): setup %.3f ns, hold %.3f ns." $round \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/5_4_eco_round${round}_estimate_setup.rpt
  foreach net $diode_nets {
    $net setDoNotTouch 0
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  lappend changed {*}$retapped
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Every net on a new or resized cell loses its wires and is routed again.
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  utl::info FLW 962 "ECO cells new or resized [llength $changed], nets rerouted [dict size $rerouted]."
  global_route -end_incremental

  # ROUTE
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    OR_SEED -or_seed DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend route_args $option $::env($variable)
    }
  }
  detailed_route {*}$route_args

  # Rerouted nets can break the antenna rule again, and the route stage leaves what two rounds
  # could not repair. A stubborn net took two more rounds in one run.
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set written $::env(OBJECTS_DIR)/5_4_eco_round$round.odb
  write_db $written

  margam_measure $written 5_4_eco_round$round
  utl::info FLW 968 [format "ECO round %d: setup %.3f ns, hold %.3f ns, %d nets over a slew or capacitance limit, %d far clock pins." \
    $round $setup_slack $hold_slack [llength $overloaded] [dict size $far_pins]]

  # A later round can read worse than an earlier one (-0.009 ns in round 2 and -0.075 ns in
  # round 3 of run revision_b_refit), so the best round is kept: hold, slew, capacitance, clock
  # pins and SRAM clock leads met first, then the better setup slack, then the better hold slack
  # (rounds 1 and 2 of run revision_a_clean both read +0.044 ns of setup, with hold at +0.038
  # and +0.050 ns, and the earlier was kept). Hold counts as met only from 0.02 ns, so that a
  # round with a bare pass is repaired again: run revision_a_diodes stopped at a round that read
  # +0.002 ns, and sign-off read +0.0023 ns on that database.
  set score [list [expr {$hold_slack >= $hold_floor && ![llength $overloaded] && ![dict size $far_pins] && \
    ![llength $early_sram_pins] && ![llength $::late_sram_pins]}] $setup_slack $hold_slack]
  set better 0
  if {$round > 1} {
    foreach this $score best $best_score {
      if {$this != $best} {
        set better [expr {$this > $best}]
        break
      }
    }
  }
  if {$round == 1 || $better} {
    set best_score $score
    set best_round $round
    set best_figures [list $setup_slack $hold_slack [llength $overloaded]]
  }
  if {$setup_slack >= 0.0 && $hold_slack >= $hold_floor && ![llength $overloaded] && ![dict size $far_pins] && \
      ![llength $early_sram_pins] && ![llength $::late_sram_pins]} {
    break
  }

  # A round that leaves only the far clock pins of the round before stops the ECO: the buffer at
  # their centre did not bring them under the bar, and another round would only add one more (run
  # release_2_0_a kept one far pin through rounds 2 and 3).
  set far_names {}
  dict for {net_name pins} $far_pins {
    foreach pin $pins {
      lappend far_names [get_full_name $pin]
    }
  }
  set far_names [lsort $far_names]
  if {$round > 1 && $setup_slack >= 0.0 && $hold_slack >= $hold_floor && ![llength $overloaded] && \
      ![llength $early_sram_pins] && ![llength $::late_sram_pins] && $far_names eq $previous_far_names} {
    utl::info FLW 973 "Far clock pins left as in the round before: $far_names."
    break
  }
  set previous_far_names $far_names
}

# RESULT
# Each round's database was written after global_connect, so the best one is the result as it is.
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
if {$best_round == [expr {min($round, 3)}]} {
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
} else {
  file copy -force $::env(OBJECTS_DIR)/5_4_eco_round$best_round.odb $::env(RESULTS_DIR)/5_route.odb
}
lassign $best_figures setup_slack hold_slack overloaded_count
utl::info FLW 963 [format "After the ECO, round %d kept: setup %.3f ns, hold %.3f ns, %d nets over a slew or capacitance limit." \
  $best_round $setup_slack $hold_slack $overloaded_count]
