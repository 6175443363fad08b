# SPARE CELLS
# Sourced before the floorplan, where the design has no rows yet, it only makes the spares of the
# netlist dont_touch (revision B inherits them with revision A's scan netlist), so that
# eliminate_dead_logic, repair_tie_fanout and remove_buffers keep them. After global placement it
# creates the clusters where there are none (revision A) and places every cluster FIRM near its
# grid point on this revision's outline. cts_prepare.tcl sources it for its procedures only.

# Cluster rows, west to east
set ::margam_spare_rows {
  {{flop_video sg13g2_sdfrbpq_1} {tielo0 sg13g2_tielo} {tielo1 sg13g2_tielo} {inv0 sg13g2_inv_1}
   {inv1 sg13g2_inv_1} {nand0 sg13g2_nand2_1}}
  {{flop_fabric sg13g2_sdfrbpq_1} {tielo2 sg13g2_tielo} {tielo3 sg13g2_tielo} {tiehi0 sg13g2_tiehi}
   {nand1 sg13g2_nand2_1}}
  {{nor0 sg13g2_nor2_1} {nor1 sg13g2_nor2_1} {a21oi0 sg13g2_a21oi_1} {o21ai0 sg13g2_o21ai_1}
   {mux0 sg13g2_mux2_1} {xor0 sg13g2_xor2_1} {buf0 sg13g2_buf_4} {delay0 sg13g2_dlygate4sd3_1}
   {diode0 sg13g2_antennanp}}
}
# A tie cell drives at most 8 inputs, the kit's fanout limit.
set ::margam_spare_tie_fanout 8
# Grid rows from the north-west corner of the core, 227.22 um apart (revision A's core height,
# 2,044.98 um, in 9 rows). Inside, the rows are staggered with points 333.42 um apart (the core
# width, 2,667.36 um, in 8 pitches), so that the rows of 9 points end on both core edges and the
# rows of 8 leave half a pitch at each edge. The north and south rows face the core edge and have
# 12 points 222.28 um apart. Each row is {pitch offset count}, the offset in pitches from the
# west core edge, and a point past the east edge sits on it. Revision B uses the same points.
set ::margam_spare_row_pitch 227.22
set ::margam_spare_grid {
  {222.28 0.5 12} {333.42 0 9} {333.42 0.5 8} {333.42 0 9} {333.42 0.5 8} {333.42 0 9}
  {333.42 0.5 8} {333.42 0 9} {222.28 0.5 12}
}

proc margam_spare_insts {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc margam_is_spare_flop {inst} {
  return [string match spare_*_flop_* [$inst getName]]
}

# Every spare cell and the nets of its tie cells keep out of pruning and repair. With flops 0,
# the spare flops are freed for the tree builder.
proc margam_spares_dont_touch {{flops 1}} {
  set count 0
  foreach inst [margam_spare_insts] {
    if {[margam_is_spare_flop $inst]} {
      $inst setDoNotTouch $flops
    } else {
      $inst setDoNotTouch 1
    }
    incr count
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 1
      }
    }
  }
  return $count
}

# Row segments of the core as {y x0 x1 orient} in DBU, sorted by y and x.
proc margam_row_segments {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $segments]]
}

# Boxes that no cell may overlap: macros, placement blockages (the keep-outs) and, with
# all_cells 1, every placed cell, else only the fixed and firm ones.
proc margam_obstacles {{all_cells 0}} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} {
      continue
    }
    if {$all_cells || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Free x intervals {x0 x1} of one row segment at y with height h, after the obstacles.
proc margam_free_intervals {segment height obstacles} {
  lassign $segment y x0 x1
  set cuts {}
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by1 > $y && $by0 < $y + $height && $bx1 > $x0 && $bx0 < $x1} {
      lappend cuts [list $bx0 $bx1]
    }
  }
  set free {}
  set start $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $start} {
      lappend free [list $start [expr {min($c0, $x1)}]]
    }
    set start [expr {max($start, $c1)}]
  }
  if {$start < $x1} {
    lappend free [list $start $x1]
  }
  return $free
}

proc margam_intersect {a b} {
  set out {}
  foreach ia $a {
    lassign $ia a0 a1
    foreach ib $b {
      lassign $ib b0 b1
      set lo [expr {max($a0, $b0)}]
      set hi [expr {min($a1, $b1)}]
      if {$hi > $lo} {
        lappend out [list $lo $hi]
      }
    }
  }
  return $out
}

# The legal place nearest (Manhattan, from the block's centre) to x y for a block of `count`
# stacked rows, each `width` DBU wide, on site boundaries. With a window {dx dy}, the block's
# centre must lie within it of x y. Returns {x row_index} or an empty list.
proc margam_find_spot {x y width count segments obstacles {window {}}} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set by_y {}
  foreach segment $segments {
    dict lappend by_y [lindex $segment 0] $segment
  }
  set best {}
  set best_cost 1e18
  set index 0
  foreach segment $segments {
    set row_y [lindex $segment 0]
    set centre_y [expr {$row_y + $count * $row_height / 2}]
    set dy [expr {abs($centre_y - $y)}]
    if {$dy >= $best_cost || ([llength $window] && $dy > [lindex $window 1])} {
      incr index
      continue
    }
    # The free intervals common to this row and the count - 1 rows above it.
    set free [margam_free_intervals $segment $row_height $obstacles]
    for {set k 1} {$k < $count && [llength $free]} {incr k} {
      set above [expr {$row_y + $k * $row_height}]
      set row_free {}
      if {[dict exists $by_y $above]} {
        foreach other [dict get $by_y $above] {
          lappend row_free {*}[margam_free_intervals $other $row_height $obstacles]
        }
      }
      set free [margam_intersect $free $row_free]
    }
    set origin [lindex $segment 1]
    foreach interval $free {
      lassign $interval lo hi
      # Sites count from the row's origin.
      set lo [expr {$origin + (($lo - $origin + $site_width - 1) / $site_width) * $site_width}]
      set hi [expr {$origin + (($hi - $origin) / $site_width) * $site_width}]
      if {$hi - $lo < $width} {
        continue
      }
      set want [expr {$x - $width / 2}]
      set want [expr {$origin + round(double($want - $origin) / $site_width) * $site_width}]
      set left [expr {min(max($want, $lo), $hi - $width)}]
      set dx [expr {abs($left + $width / 2 - $x)}]
      if {[llength $window] && $dx > [lindex $window 0]} {
        continue
      }
      if {$dx + $dy < $best_cost} {
        set best_cost [expr {$dx + $dy}]
        set best [list $left $index]
      }
    }
    incr index
  }
  return $best
}

# The grid point of cluster row j, column i, in DBU.
proc margam_spare_point {j i} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [lindex $::margam_spare_grid $j] pitch offset
  set x [expr {min([$core xMax], round([$core xMin] + ($i + $offset) * $pitch * $dbu))}]
  return [list $x [expr {round([$core yMax] - ($j + 0.5) * $::margam_spare_row_pitch * $dbu)}]]
}

proc margam_spare_widths {} {
  set db [ord::get_db]
  set widths {}
  foreach row $::margam_spare_rows {
    set width 0
    foreach cell $row {
      incr width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    lappend widths $width
  }
  return $widths
}

# Creates the cells of one cluster and their connections: every gate input and the flops' D, SCD
# and SCE tied low, the flops' RESET_B tied high, each flop's CLK on its port's net, every output
# and the diode's pin open.
proc margam_spare_create {name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lows {}
  set highs {}
  set ties_lo {}
  set ties_hi {}
  foreach row $::margam_spare_rows {
    foreach cell $row {
      lassign $cell role master_name
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
      switch -glob $master_name {
        sg13g2_tielo { lappend ties_lo $inst; continue }
        sg13g2_tiehi { lappend ties_hi $inst; continue }
        sg13g2_antennanp { continue }
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          set clock [expr {$role eq "flop_video" ? "clk_video" : "clk_fabric"}]
          $iterm connect [[$block findBTerm $clock] getNet]
        } elseif {$pin eq "RESET_B"} {
          lappend highs $iterm
        } else {
          lappend lows $iterm
        }
      }
    }
  }
  foreach {ties loads} [list $ties_lo $lows $ties_hi $highs] {
    if {[llength $loads] > [llength $ties] * $::margam_spare_tie_fanout} {
      utl::error FLW 980 "Spare cluster $name has [llength $loads] inputs for [llength $ties] tie cells."
    }
    set index 0
    foreach tie $ties {
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie getFirstOutput] connect $net
      foreach iterm [lrange $loads $index [expr {$index + $::margam_spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr index $::margam_spare_tie_fanout
    }
  }
}

# Places the cells of a cluster row by row from (x, row index) and makes them FIRM.
proc margam_spare_place {name left row_index segments} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set base_y [lindex [lindex $segments $row_index] 0]
  set orients {}
  foreach segment $segments {
    dict set orients [lindex $segment 0] [lindex $segment 3]
  }
  set k 0
  foreach row $::margam_spare_rows {
    set y [expr {$base_y + $k * $row_height}]
    set x $left
    foreach cell $row {
      set inst [$block findInst ${name}_[lindex $cell 0]]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    incr k
  }
}

# Creates the clusters where the netlist has none and places every cluster.
proc margam_spares_place_all {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set segments [margam_row_segments]
  set widths [margam_spare_widths]
  set width [tcl::mathfunc::max {*}$widths]
  set count [llength $widths]
  set clusters {}
  foreach inst [margam_spare_insts] {
    if {[regexp {^spare_(\d+)_(\d+)_flop_video$} [$inst getName] -> j i]} {
      lappend clusters [list $j $i]
    }
  }
  set create [expr {[llength $clusters] == 0}]
  if {$create} {
    for {set j 0} {$j < [llength $::margam_spare_grid]} {incr j} {
      for {set i 0} {$i < [lindex $::margam_spare_grid $j 2]} {incr i} {
        lappend clusters [list $j $i]
      }
    }
  }
  # A new cluster stays within its own grid cell; an inherited one goes to the nearest place.
  set reach [expr {round($::margam_spare_row_pitch / 2 * $dbu)}]
  set window [expr {$create ? [list $reach $reach] : {}}]
  set obstacles [margam_obstacles]
  set placed 0
  set dropped {}
  set worst 0.0
  foreach cluster [lsort -integer -index 1 [lsort -integer -index 0 $clusters]] {
    lassign $cluster j i
    lassign [margam_spare_point $j $i] x y
    set spot [margam_find_spot $x $y $width $count $segments $obstacles $window]
    set name spare_${j}_${i}
    if {![llength $spot]} {
      if {$create} {
        lappend dropped $name
        continue
      }
      utl::error FLW 981 "No place for inherited spare cluster $name."
    }
    lassign $spot left row_index
    if {$create} {
      margam_spare_create $name
    }
    margam_spare_place $name $left $row_index $segments
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set base_y [lindex [lindex $segments $row_index] 0]
    lappend obstacles [list $left $base_y [expr {$left + $width}] [expr {$base_y + $count * $row_height}]]
    set offset [expr {(abs($left + $width / 2 - $x) + abs($base_y + $count * $row_height / 2 - $y)) / double($dbu)}]
    set worst [expr {max($worst, $offset)}]
    incr placed
  }
  set cells [margam_spares_dont_touch]
  utl::info FLW 982 [format "Spare clusters placed %d (%d cells), largest move from the grid point %.1f um; grid points left without a cluster %d: %s" \
    $placed $cells $worst [llength $dropped] $dropped]
}

if {![llength [[ord::get_db_block] getRows]]} {
  utl::info FLW 983 "Spare cells made dont_touch before the floorplan: [margam_spares_dont_touch]."
} elseif {![info exists ::margam_spares_procs_only]} {
  margam_spares_place_all
}
