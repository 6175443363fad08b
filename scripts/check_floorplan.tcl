set odb_file $::env(MARGAM_ODB)
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "a"}]
# Utilization is judged on the final database, where revision A must read 49.5 to 50.5%. A
# placed database has no tree or repair cells yet, so only the upper bound applies to it.
set final [expr {[info exists ::env(MARGAM_FINAL)] && $::env(MARGAM_FINAL) eq "1"}]
set max_utilization [dict get {a 0.505 b 0.56} $revision]
set min_utilization [expr {$final && $revision eq "a" ? 0.495 : 0.0}]
set passed 0
set failed 0
set open 0

# OPEN ITEMS
# Rows of signoff/pending whose key has no colon are ours. A failing item listed there is
# printed as OPEN and does not fail the check.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
      dict set pending $key 1
    }
  }
  close $file
}

proc result {name ok detail} {
  upvar #0 passed passed failed failed open open pending pending
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } elseif {[dict exists $pending $name]} {
    incr open
    puts "OPEN $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb_file
read_sdc flow/constraints/margam_func.sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# FLOW SETTINGS
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
result routing_layers [expr {[dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2} && \
  [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
result fill_cells [expr {![string match *decap* [dict get $settings FILL_CELLS]]}] \
  "fill cells [dict get $settings FILL_CELLS]"
# Revision B keeps the width of A and gives up at least 5% of its height.
set full_height [dict get $settings MARGAM_DIE_HEIGHT_A]
if {$revision eq "a"} {
  result aspect_ratio [expr {abs($die_width / $die_height - 1.3) < 0.02}] \
    [format "die %.2f x %.2f um, %.3f to 1" $die_width $die_height [expr {$die_width / $die_height}]]
} else {
  result outline [expr {abs($die_width - [dict get $settings MARGAM_DIE_WIDTH]) < 0.01 && \
    $die_height <= 0.95 * $full_height + 0.01}] \
    [format "die %.2f x %.2f um, %.1f%% of the height of A" $die_width $die_height \
      [expr {100.0 * $die_height / $full_height}]]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {fill|decap|tap} [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set bounds [format "%.1f to %.1f%%" [expr {100 * $min_utilization}] [expr {100 * $max_utilization}]]
if {$utilization < $min_utilization} {
  set verdict "below $bounds"
} elseif {$utilization > $max_utilization} {
  set verdict "above $bounds"
} else {
  set verdict "within $bounds"
}
result utilization [expr {$utilization >= $min_utilization && $utilization <= $max_utilization}] \
  [format "%.2f%% %s (cells %.0f um2, macros %.0f um2, core %.0f um2, %s database)" \
    [expr {100 * $utilization}] $verdict $cell_area $macro_area $core_area [expr {$final ? "final" : "placed"}]]

# MACROS
set expected {
  u_packet_fifo.u_low.u_macro 0 R0 u_packet_fifo.u_high.u_macro 0 R0
  u_jitter_buffer.u_bank0.u_macro 1 MX u_jitter_buffer.u_bank1.u_macro 1 MX
  u_jitter_buffer.u_bank2.u_macro 2 R0 u_jitter_buffer.u_bank3.u_macro 2 R0
  u_jitter_buffer.u_bank4.u_macro 3 MX u_jitter_buffer.u_bank5.u_macro 3 MX
  u_jitter_buffer.u_bank6.u_macro 4 R0 u_jitter_buffer.u_bank7.u_macro 4 R0
}
set wrong {}
set row_bottom {}
foreach {name row orientation} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend wrong "$name missing"
    continue
  }
  if {[$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend wrong "$name [$inst getOrient] [$inst getPlacementStatus]"
  }
  set bottom [[$inst getBBox] yMin]
  if {[dict exists $row_bottom $row] && [dict get $row_bottom $row] != $bottom} {
    lappend wrong "$name leaves row $row"
  }
  dict set row_bottom $row $bottom
}
for {set row 1} {$row < 5} {incr row} {
  if {[dict exists $row_bottom $row] && [dict exists $row_bottom [expr {$row - 1}]] && \
      [dict get $row_bottom $row] >= [dict get $row_bottom [expr {$row - 1}]]} {
    lappend wrong "row $row is not south of row [expr {$row - 1}]"
  }
}
set fifo [$block findInst u_packet_fifo.u_low.u_macro]
if {$fifo ne "NULL" && [$core yMax] - [[$fifo getBBox] yMax] > 3.78 * $dbu} {
  lappend wrong "FIFO row is not flush with the north edge of the core"
}
result macros [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros in five rows, R0 and MX as planned"}]

set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || \
      [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
result macro_inside [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside the core: $outside" : "every macro inside the core"}]

# KEEP-OUTS
set intruders {}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && \
        [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keepouts [expr {[llength $keepouts] >= 12 && [llength $intruders] == 0}] \
  "[llength $keepouts] keep-outs, [llength $intruders] cells inside[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# PINS
set misplaced {}
set in_strip {}
set strip [expr {$die_height - 0.95 * $full_height}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < 1.0} {
    set side west
  } elseif {$x > $die_width - 1.0} {
    set side east
  } elseif {$y > $die_height - 1.0} {
    set side north
  } else {
    set side south
  }
  switch -glob $name {
    vin* - clk_video - rst_video_n { set want west }
    vout* { set want east }
    s_axis_* { set want north }
    default { set want south }
  }
  if {$side ne $want} {
    lappend misplaced "$name $side"
  }
  if {$side in {west east} && $y < $strip} {
    lappend in_strip $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "wrong edge: [lrange $misplaced 0 5]" : "every port on its planned edge"}]
result south_strip [expr {[llength $in_strip] == 0}] \
  [format "%d west or east pins below %.1f um" [llength $in_strip] $strip]

# SUPPLIES
# global_connect leaves dont_touch cells alone, so the spare cells and clock entry buffers get
# their supply pins in the ECO stage. Before the final database their open pins are counted apart.
set unconnected {}
set kept_open 0
foreach inst [$block getInsts] {
  set kept [expr {!$final && [$inst isDoNotTouch] && [regexp {^(spare_|clock_entry_)} [$inst getName]]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$kept} {
        incr kept_open
      } else {
        lappend unconnected [$iterm getName]
      }
    }
  }
}
result supply_pins [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] supply pins without a net[expr {$final ? "" : ", $kept_open of spare cells and clock entry buffers apart"}]"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
result no_topmetal2 [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"

# SCAN CHAINS
# Each chain is followed from its scan input through the SCD pins to its scan output. Port
# buffers and the delay cells of hold repair may sit between two links.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "A" && [is_repeater $inst]} {
      set found [next_scan_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net name} {
  foreach term [$net getBTerms] {
    if {[$term getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [is_repeater $inst] && \
        [reaches_port [[$inst findITerm X] getNet] $name]} {
      return 1
    }
  }
  return 0
}

set domain {}
foreach clock {clk_video clk_fabric} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set lengths {}
set chain_clocks {}
set chain_errors {}
set stitched 0
for {set index 0} {$index < 8} {incr index} {
  set term [$block findBTerm "scan_in\[$index\]"]
  set flop [expr {[$term getNet] eq "NULL" ? "" : [next_scan_flop [$term getNet]]}]
  set length 0
  set clocks {}
  set last ""
  while {$flop ne "" && $length < 100000} {
    incr length
    set last $flop
    if {[dict exists $domain [$flop getName]]} {
      dict set clocks [dict get $domain [$flop getName]] 1
    }
    set flop [next_scan_flop [[$flop findITerm Q] getNet]]
  }
  incr stitched $length
  lappend lengths $length
  if {[dict size $clocks] != 1} {
    lappend chain_errors "chain $index spans [dict size $clocks] clocks"
  }
  lappend chain_clocks [lindex [dict keys $clocks] 0]
  if {$last ne ""} {
    set reaches [reaches_port [[$last findITerm Q] getNet] "scan_out\[$index\]"]
    if {!$reaches} {
      lappend chain_errors "chain $index does not end on scan_out\[$index\]"
    }
  }
}
# Spare flops stay off the chains and are counted apart.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result scan_chains [expr {[llength $chain_errors] == 0 && $shortest > 0 && $stitched == $scan_flops}] \
  "lengths $lengths, $stitched of $scan_flops functional scan flops stitched, $spare_flops spare flops apart[expr {[llength $chain_errors] ? "; [join $chain_errors "; "]" : ""}]"

# Five chains on clk_video and three on clk_fabric, equal within a domain to one flop
set balance_errors {}
foreach clock {clk_video clk_fabric} want {5 3} {
  set domain_lengths {}
  foreach length $lengths clock_of $chain_clocks {
    if {$clock_of eq $clock} {
      lappend domain_lengths $length
    }
  }
  if {[llength $domain_lengths] != $want} {
    lappend balance_errors "[llength $domain_lengths] chains on $clock, planned $want"
  } elseif {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 1} {
    lappend balance_errors "$clock chains differ by more than one flop ($domain_lengths)"
  }
}
result scan_balance [expr {[llength $balance_errors] == 0}] \
  [format "%s, longest over shortest %.3f" \
    [expr {[llength $balance_errors] ? [join $balance_errors "; "] : "chains equal within each domain"}] \
    [expr {$shortest > 0 ? double($longest) / $shortest : 0}]]

puts "$passed passed, $open open, $failed failed"
exit [expr {$failed > 0}]
