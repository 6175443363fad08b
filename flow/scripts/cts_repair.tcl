# SPARE FLOPS
# The tree is built, so the spare flops, freed for it in cts_prepare.tcl, are dont_touch again.
utl::info FLW 938 "Spare cells after the tree: [margam_spares_dont_touch 1]."

# CLOCK ENTRY
# Each clock pin drives one buffer placed beside it, and the tree hangs from that buffer's output,
# so that the pin's net is the pin, a short wire and one buffer input. A sg13g2_buf_8 (0.008 pF of
# input) leaves room in the pin's budget of 0.025 pF at maximum RC for the wire to the nearest
# free place in the rows. The buffer and the pin's net are dont_touch, so that no repair or
# buffer removal takes them.
# The buffer goes in once the tree is built. With it in place before, the tree builder put the
# first buffer of each gated branch at the branch's registers rather than beside its gate (132 um
# from the gate on average, against 13 um), and twice as many endpoints missed hold.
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

# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(MARGAM_SDC)

# CLOCK NET FANOUT
# The tree builder puts a single buffer in front of a gated net of up to 16 registers, which
# breaks the fanout limit of 8. The loads of such a buffer are split by position between it and
# copies of it on the same input net, so the depth of the branch stays the same.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set split_nets 0
foreach clock {clk_video clk_fabric} {
  set queue [list [[$block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $loads] <= $fanout_limit || $driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || $input eq "NULL"} {
      utl::warn FLW 944 "Clock net [$net getName] drives [llength $loads] pins and has no buffer to split."
      continue
    }

    set placed {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 1 $placed]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$group"]
      set output [odb::dbNet_create $block "[$net getName]_split$group"]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $output
      set x_sum 0
      set y_sum 0
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $output
        incr x_sum $x
        incr y_sum $y
      }
      $copy setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
      $copy setPlacementStatus PLACED
    }
    incr split_nets
  }
}
utl::info FLW 945 "Clock nets split for fanout: $split_nets."
estimate_parasitics -placement

# EARLY TAPS
# A pin that must see the clock earlier than its place in the tree gives it is moved to a
# buffer of its own, driven from the ungated tree net that brings the pin closest to the
# wanted arrival at the slow corner (max arrivals). A tap behind a clock gate would stop the
# pin with the gate, and a tap on a net that already drives eight pins would break the fanout
# limit. The buffer delay is modelled as a fixed part plus 0.4 ps per um from the tap, and the
# fixed part is measured again after each of three passes. A far tap costs 0.1 ps per um on
# top, so that of two taps with the same arrival the nearer one wins. The early taps lie on the
# trunk, up to 2 mm from an SRAM clock pin, and the pin allows only 0.38 ns of slew at the fast
# corner. A second buffer therefore stands at the pin, and the first one halfway between tap
# and pin.

proc margam_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock nets reached from the root through buffers only, and the gates hanging on them.
proc margam_ungated {clock} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set nets [dict create [$root getName] $root]
  set gates {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match sg13g2_slgcp* $master]} {
        lappend gates $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && ![dict exists $nets [$output getName]]} {
          dict set nets [$output getName] $output
          lappend queue $output
        }
      }
    }
  }
  return [list $nets $gates]
}

# The clock entry buffer's net is the wire from the pin to the root of the tree. A buffer hung
# on it would start at the pin, up to 1 mm from the pins that it serves, so it is no tap.
proc margam_taps {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taps {}
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clock_entry_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net [get_property [get_pins [$driver getName]] arrival_max_rise] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $taps
}

# Register clock pins behind a gate, through buffers and further gates, and the number of
# further gates met on the way.
proc margam_gated_leaves {gate} {
  set leaves {}
  set inner 0
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match sg13g2_slgcp* $master]} {
        incr inner
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } else {
        lappend leaves [get_pins [$iterm getName]]
      }
    }
  }
  return [list $leaves $inner]
}

# Each entry is {pin clock wanted}, the wanted arrival in ns. The pin leaves its net first.
proc margam_hang {entries taps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set wire_delay 0.0004
  set hung {}
  foreach entry $entries {
    lassign $entry pin_name clock wanted
    set iterm [$block findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set box [$iterm getBBox]
    set name "early_clock_[string map {/ _ . _} $pin_name]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    set repeater [odb::dbInst_create $block $master ${name}_pin]
    set pin_net [odb::dbNet_create $block ${name}_pin_net]
    $pin_net setSigType CLOCK
    [$repeater findITerm A] connect $output
    [$repeater findITerm X] connect $pin_net
    $iterm connect $pin_net
    $repeater setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $repeater setPlacementStatus PLACED
    lappend hung [list $pin_name $clock $wanted $buffer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 0.25]
  }

  for {set pass 0} {$pass < 3} {incr pass} {
    set measured {}
    foreach entry $hung {
      lassign $entry pin_name clock wanted buffer pin_x pin_y fixed_delay
      set best ""
      set best_error 1e9
      foreach tap [dict get $taps $clock] {
        lassign $tap net arrival tap_x tap_y
        set loads 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $buffer} {
            incr loads
          }
        }
        if {$loads >= 8} {
          continue
        }
        set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
        set error [expr {abs($arrival + $fixed_delay + $wire_delay * $distance - $wanted) + 0.0001 * $distance}]
        if {$error < $best_error} {
          set best_error $error
          set best $tap
        }
      }
      lassign $best net arrival tap_x tap_y
      set input [$buffer findITerm A]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        $buffer setLocation [expr {round(($tap_x + $pin_x) / 2.0 * $dbu)}] \
          [expr {round(($tap_y + $pin_y) / 2.0 * $dbu)}]
        $buffer setPlacementStatus PLACED
      }
      lappend measured [list $pin_name $clock $wanted $buffer $pin_x $pin_y $arrival \
        [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]
    }
    estimate_parasitics -placement

    set hung {}
    foreach entry $measured {
      lassign $entry pin_name clock wanted buffer pin_x pin_y tap_arrival distance
      set delay [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $tap_arrival}]
      lappend hung [list $pin_name $clock $wanted $buffer $pin_x $pin_y [expr {$delay - $wire_delay * $distance}]]
    }
  }

  foreach entry $hung {
    lassign $entry pin_name clock wanted buffer
    utl::info FLW 941 [format "%s on %s from %s: arrival %.3f ns, wanted %.3f ns." $pin_name $clock \
      [[[$buffer findITerm A] getNet] getName] [get_property [get_pins $pin_name] arrival_max_rise] $wanted]
  }
}

set taps {}
foreach clock {clk_video clk_fabric} {
  lassign [margam_ungated $clock] nets gates($clock)
  dict set taps $clock [margam_taps $nets]
}

# NESTED GATES
# A gate in front of further gates (the link gate of a builder) puts its registers two gates
# and two subtrees down, about 0.9 ns after those behind a single gate. Its clock pin is moved
# earlier by the difference of the two means.
set moves {}
foreach clock {clk_video clk_fabric} {
  set single {}
  set nested {}
  foreach gate $gates($clock) {
    lassign [margam_gated_leaves $gate] leaves inner
    if {$inner == 0} {
      lappend single {*}$leaves
    } elseif {[llength $leaves]} {
      lappend nested [list $gate [margam_mean $leaves]]
    }
  }
  if {![llength $single]} {
    continue
  }
  set single_mean [margam_mean $single]
  foreach entry $nested {
    lassign $entry gate nested_mean
    set pin_name "[$gate getName]/CLK"
    set shift [expr {$nested_mean - $single_mean}]
    if {$shift > 0.2} {
      lappend moves [list $pin_name $clock [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $shift}]]
    }
  }
}
if {[llength $moves]} {
  margam_hang $moves $taps
}

# SRAM CLOCK TAPS
# Each SRAM clock pin leads the register mean by MARGAM_SRAM_LEAD at the slow corner, so that
# the 5.3 ns read fits the cycle and the macro input hold is mostly covered. The moved gates
# have loaded the upper tree nets, so the tap arrivals are read again.
foreach clock {clk_video clk_fabric} {
  lassign [margam_ungated $clock] nets
  dict set taps $clock [margam_taps $nets]
}
set moves {}
foreach clock {clk_video clk_fabric} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set mean($clock) [margam_mean $registers]
  utl::info FLW 943 [format "%s register mean %.3f ns." $clock $mean($clock)]
}
foreach entry $::margam_sram_clock_pins {
  lassign $entry pin_name clock
  lappend moves [list $pin_name $clock [expr {$mean($clock) - $::env(MARGAM_SRAM_LEAD)}]]
}
margam_hang $moves $taps

# PORT REGISTERS
# Port budgets count from the mean register arrival, and sign-off holds every register on a port
# path within 0.5 ns of that mean. Most registers sit behind a clock gate, so the ungated ones,
# the port registers among them, arrive up to 0.7 ns before the mean at the slow corner. The
# port registers of a leaf net that clocks one more than 0.2 ns early are therefore clocked
# through a chain of buffers. The 0.3 ns left below the limit covers the mean, which moves by
# about 0.1 ns in repair and routing. One buffer is put in front of each such group first, its
# delay is measured, and the rest of the chain follows from it.
proc margam_port_clock_nets {} {
  set block [ord::get_db_block]
  set registers {}
  foreach port [get_ports -filter "direction == input"] {
    if {![regexp {^(clk_|rst_|scan_)} [get_full_name $port]]} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
          set cell [get_cells -of_objects $pin]
          dict set registers [get_full_name $cell] $cell
        }
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {![string match scan_* [get_full_name $port]]} {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
          set cell [get_cells -of_objects $pin]
          dict set registers [get_full_name $cell] $cell
        }
      }
    }
  }
  set nets {}
  dict for {name cell} $registers {
    if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict lappend nets [$net getName] $pin
      }
    }
  }
  return $nets
}

proc margam_earliest {pins} {
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  return $earliest
}

# Only the port register pins move behind the chain, so that the other registers of the leaf
# net keep their arrival. Each buffer goes between the previous one and those pins.
proc margam_delay_pins {pins count index_name} {
  upvar 1 $index_name index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set step 0} {$step < $count} {incr step} {
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name port_clock_$index -net_name port_clock_net_$index
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr index
  }
}

set port_limit 0.2
set buffer_index 0
set late {}
dict for {net_name pins} [margam_port_clock_nets] {
  set clock [get_property [lindex [get_property [lindex $pins 0] clocks] 0] name]
  set shift [expr {$mean($clock) - $port_limit - [margam_earliest $pins]}]
  if {$shift > 0.0} {
    set before [margam_earliest $pins]
    margam_delay_pins $pins 1 buffer_index
    lappend late [list $pins $clock $before $shift]
  }
}
estimate_parasitics -placement
foreach entry $late {
  lassign $entry pins clock before shift
  set step [expr {max(0.05, [margam_earliest $pins] - $before)}]
  set count [expr {int(ceil(($shift - $step) / $step))}]
  if {$count > 0} {
    margam_delay_pins $pins $count buffer_index
  }
}
estimate_parasitics -placement
set worst 0.0
foreach entry $late {
  lassign $entry pins clock
  set worst [expr {max($worst, $mean($clock) - [margam_earliest $pins])}]
}
utl::info FLW 947 [format "Port register clock nets delayed %d, buffers %d, earliest port register %.3f ns before the mean." \
  [llength $late] $buffer_index $worst]

# REPAIR
report_worst_slack -max
report_worst_slack -min

# Slew and capacitance are repaired with a margin, because the placement estimate does not see
# the detours that routing takes around the macros.
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS AFTER THE TREE
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_dlygate* [$master getName]]} {
    incr hold_cells
  }
}
utl::info FLW 942 [format "Delay cells %d, utilization %.1f%% (cells and macros %.0f um2, core %.0f um2)." \
  $hold_cells [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]

global_connect
