source $::env(MARGAM_SCRIPTS)/electrical_repair.tcl

proc margam_route_state {id label} {
  utl::info FLW $id [format "Global route %s: setup %.3f ns slow, hold %.3f ns fast, TNS %.3f ns." $label \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 3] \
    [sta::format_time [sta::total_negative_slack_cmd max] 3]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing
margam_route_state 952 "before repair"

# ELECTRICAL REPAIR
# The placement estimate takes a straight line where the route goes round a macro, so a net
# that looked short can come out several times longer. Such nets are found here with the
# global-route parasitics. A net whose loads lie together far from the driver gets a buffer at
# the loads, so that the long wire drives one cell input and not the SRAM pins with their
# 0.38 ns slew limit: a mask register in the central band reaches the south-facing pins of
# banks 6 and 7 only round two macro rows, and a strong buffer at the register still left 0.40
# ns at the pins. Any other such net gets a strong buffer at its driver. The buffers are placed
# with placement parasitics, because repair_design with global-route parasitics legalizes the
# whole placement after each repaired net (1,632 s for 151 nets).
proc margam_pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  } else {
    lassign [$inst getLocation] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc margam_drive_nets {names tag} {
  set index 0
  set at_loads 0
  foreach name $names {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    lassign [margam_pin_xy $driver] driver_x driver_y
    set x_sum 0.0
    set y_sum 0.0
    set spread 0.0
    foreach load $loads {
      lassign [margam_pin_xy $load] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set load_x [expr {$x_sum / max(1, [llength $loads])}]
    set load_y [expr {$y_sum / max(1, [llength $loads])}]
    foreach load $loads {
      lassign [margam_pin_xy $load] x y
      set spread [expr {max($spread, abs($x - $load_x) + abs($y - $load_y))}]
    }
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {[llength $loads] > 1 && $distance > 150.0 && $spread < 50.0} {
      insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location [list $load_x $load_y] \
        -buffer_name grt_drive_${tag}$index -net_name grt_drive_net_${tag}$index
      incr at_loads
    } else {
      insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location [list $driver_x $driver_y] \
        -buffer_name grt_drive_${tag}$index -net_name grt_drive_net_${tag}$index
    }
    incr index
  }
  utl::info FLW 954 "Drive buffers at global route: $index, of which $at_loads at their loads."
}

set overloaded [margam_overloaded_nets]
utl::info FLW 950 "Nets over a slew or capacitance limit at global route: [llength $overloaded]."

global_route -start_incremental
estimate_parasitics -placement
margam_drive_nets $overloaded ""
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_drive.rpt

# TIMING REPAIR
# Setup reads about 0.6 ns worse here than after the tree, and hold misses appear where the tree
# offset was covered by delay cells with placement wires only. Unlike repair_design,
# repair_timing is quick with global-route parasitics, so it runs with them.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
utl::info FLW 951 "Nets over a slew or capacitance limit after repair: [llength [margam_overloaded_nets]]."
margam_route_state 953 "after repair"
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3

# SECOND ELECTRICAL PASS
# Timing repair makes nets of its own, and an SRAM pin behind a long wire can stay over its
# limit with a strong buffer at the driver, as the write data of banks 6 and 7 did in revision
# B (0.44 to 0.75 ns). Whatever is still over a limit is repaired once more, SRAM pins by a
# buffer beside them. Timing is not repaired again here: repair_timing stopped with EST-0104
# (inconsistent parasitics state) after buffers made in the database, and the ECO repairs what
# these buffers cost once the design is routed.
set remaining [margam_overloaded_nets]
if {[llength $remaining]} {
  set far_macro_pins [margam_far_macro_pins]
  set others {}
  foreach name $remaining {
    if {![dict exists $far_macro_pins $name]} {
      lappend others $name
    }
  }
  global_route -start_incremental
  estimate_parasitics -placement
  margam_buffer_macro_pins $far_macro_pins grt_
  margam_drive_nets $others second_
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_second_drive.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  utl::info FLW 956 "Nets over a slew or capacitance limit after the second pass: [llength [margam_overloaded_nets]]."
  margam_route_state 957 "after the second pass"
}

# ANTENNAS
# Diodes go in after global routing, so that the detailed router sees them from its first pass.
# The margin of 20% covers the detours of detailed routing, since every antenna round after it
# reruns the router (8 to 10 minutes each). The diodes need their supply pins connected here,
# because the flow connects new cells only at the final report.
repair_antennas -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
