# Logic cells, flops and cell area of each unit in the synthesized netlist, written as a table
# for the plan. Flat synthesis keeps the unit's name only on registers, clock gates and macros,
# so every other cell is given to the units whose registers, macros or output ports it feeds,
# found by walking back from their inputs. A cell that feeds more than one unit is counted on a
# row of its own. ABC's buffers are left out of the counts, as in the synthesis report.
set netlist $::env(MARGAM_NETLIST)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $netlist
link_design margam_aemb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNIT OF EACH NAMED CELL
# Builders and inserters are counted per kind, with the number of copies. Reset synchronizers
# and link clock gates are counted under the top level.
proc unit_of {name} {
  set first [lindex [split $name .] 0]
  if {![string match u_* $first] || [string first . $name] < 0 || \
      [regexp {^u_(link[0-3]_gate|.*reset_sync)$} $first]} {
    return top
  }
  regsub {[0-3]$} $first "" first
  return $first
}

# Clock gates that synthesis inferred from register enables carry no unit name, so each is
# given the unit of the registers that it clocks.
proc cell_unit {inst} {
  set unit [unit_of [$inst getName]]
  set clock [$inst findITerm GCLK]
  if {$unit ne "top" || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return $unit
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [cell_unit [$iterm getInst]]
    }
  }
  return $unit
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_named {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(.*df.*|.*lgcp.*|dll.*)} [$master getName]]}]
}

# WALK BACK FROM EACH UNIT'S INPUTS
set owners [dict create]
proc claim {net unit} {
  upvar #0 owners owners
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_named $inst]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $owners $name] && $unit in [dict get $owners $name]} {
      continue
    }
    dict lappend owners $name $unit
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![is_named $inst]} {
    continue
  }
  set unit [cell_unit $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      claim [$iterm getNet] $unit
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    claim [$bterm getNet] outputs
  }
}

# COUNT
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_buffer $inst]} {
    continue
  }
  set name [$inst getName]
  if {[is_named $inst]} {
    set unit [cell_unit $inst]
  } elseif {![dict exists $owners $name]} {
    set unit unread
  } elseif {[llength [dict get $owners $name]] > 1} {
    set unit shared
  } else {
    set unit [dict get $owners $name]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create cells 0 flops 0 area 0.0]
  }
  dict with units $unit {
    incr cells
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# TABLE
set copies [dict create u_builder 4 u_inserter 4]
set rows {}
dict for {unit figures} $units {
  lappend rows [list $unit [dict get $figures cells] [dict get $figures flops] [dict get $figures area]]
}
set rows [lsort -integer -decreasing -index 1 $rows]
set out [open $::env(MARGAM_TABLE) w]
puts $out ".. Written by scripts/unit_cells.tcl from the synthesized netlist [file tail $netlist]."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Unit"
puts $out "     - Logic cells"
puts $out "     - Flops"
puts $out "     - Cell area (um2)"
set total_cells 0
set total_flops 0
set total_area 0.0
foreach row $rows {
  lassign $row unit cells flops area
  switch $unit {
    top { set label "top level (reset synchronizers, link clock gates)" }
    outputs { set label "logic that feeds output ports only" }
    shared { set label "logic that feeds more than one unit" }
    unread { set label "logic that feeds no register, macro or port" }
    default {
      set label "``$unit``"
      if {[dict exists $copies $unit]} {
        append label " (all [dict get $copies $unit] copies)"
      }
    }
  }
  puts $out "   * - $label"
  puts $out "     - [format %d $cells]"
  puts $out "     - [format %d $flops]"
  puts $out "     - [format %.0f $area]"
  incr total_cells $cells
  incr total_flops $flops
  set total_area [expr {$total_area + $area}]
}
puts $out "   * - total"
puts $out "     - $total_cells"
puts $out "     - $total_flops"
puts $out "     - [format %.0f $total_area]"
close $out
utl::info FLW 990 [format "Units %d, cells %d, flops %d, area %.0f um2." [llength $rows] $total_cells \
  $total_flops $total_area]
