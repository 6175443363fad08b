# Environment: MARGAM_ODB, MARGAM_SPARE_CLUSTERS (the plan's count), MARGAM_SPARE_REACH (um),
# MARGAM_USED_SPARES (a file whose spare_* words name the spares that an ECO uses, or empty).
read_db $::env(MARGAM_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set expected_clusters $::env(MARGAM_SPARE_CLUSTERS)
set reach $::env(MARGAM_SPARE_REACH)

# USED SPARES
# A spare that the ECO script names is exempt from the rules for unused cells below. Words that
# name no instance, such as tie nets, are left out.
set used {}
if {[info exists ::env(MARGAM_USED_SPARES)] && $::env(MARGAM_USED_SPARES) ne ""} {
  set file [open $::env(MARGAM_USED_SPARES)]
  set text [read $file]
  close $file
  foreach word [lsort -unique [regexp -all -inline {\mspare_\d+_\d+_\w+} $text]] {
    if {[$block findInst $word] ne "NULL"} {
      dict set used $word 1
    }
  }
}
set used_clusters {}
foreach name [dict keys $used] {
  regexp {^(spare_\d+_\d+)_} $name -> cluster
  dict set used_clusters $cluster 1
}

# CLUSTER CELLS
set plan {
  sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 1 sg13g2_sdfrbpq_1 2
  sg13g2_tielo 4 sg13g2_tiehi 1
}
set fanout_limit 8
set errors {}
proc fail {message} {
  lappend ::errors $message
}

# CLUSTERS
set clusters {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_\d+_\d+)_} $name -> cluster]} {
    fail "spare cell $name belongs to no cluster"
    continue
  }
  dict lappend clusters $cluster $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
if {[dict size $clusters] != $expected_clusters} {
  fail "[dict size $clusters] spare clusters, the plan gives $expected_clusters"
}

set flops {}
set cells 0
dict for {cluster insts} $clusters {
  set found {}
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
    incr cells
  }
  foreach master [lsort -unique [concat [dict keys $plan] [dict keys $found]]] {
    set want [expr {[dict exists $plan $master] ? [dict get $plan $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$want != $have} {
      fail "$cluster has $have $master, the plan gives $want"
    }
  }

  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED PLACED}} {
      fail "$name is not placed"
    }
    if {[dict exists $used $name]} {
      if {[string match sg13g2_sdf* $master]} {
        lappend flops [list $inst $cluster]
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[string match sg13g2_tie* $master]} {
          # A tie output feeds inputs of its own cluster only, at most fanout_limit of them. In
          # a cluster that the ECO uses, a tie may have lost all its loads.
          if {$net eq "NULL"} {
            if {![dict exists $used_clusters $cluster]} {
              fail "$name/$pin drives nothing"
            }
            continue
          }
          set loads 0
          foreach other [$net getITerms] {
            if {$other eq $iterm} {
              continue
            }
            incr loads
            if {![string match ${cluster}_* [[$other getInst] getName]]} {
              fail "$name/$pin also drives [$other getName] outside its cluster"
            }
          }
          if {[llength [$net getBTerms]]} {
            fail "$name/$pin drives a port"
          }
          if {$loads > $fanout_limit} {
            fail "$name/$pin drives $loads inputs, over the limit of $fanout_limit"
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          fail "spare output $name/$pin is connected to [$net getName]"
        }
        continue
      }
      # Inputs.
      if {$master eq "sg13g2_antennanp"} {
        if {$net ne "NULL"} {
          fail "diode $name/$pin is connected to [$net getName]"
        }
        continue
      }
      if {$pin eq "CLK"} {
        lappend flops [list $inst $cluster]
        continue
      }
      set tie [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie
          || ![string match ${cluster}_* [[$driver getInst] getName]]} {
        fail "spare input $name/$pin is not held by a $tie of $cluster"
      }
    }
  }
}

# CLOCKS
# Each cluster has one flop on each clock, reached from the clock pin through buffers alone (the
# entry buffer and the tree's buffers), so that no clock gate can stop it.
set flop_points {}
set clocked {}
foreach entry $flops {
  lassign $entry inst cluster
  set name [$inst getName]
  set want [expr {[string match *_flop_video $name] ? "clk_video" : "clk_fabric"}]
  set net [[$inst findITerm CLK] getNet]
  set depth 0
  set root ""
  while {$net ne "NULL" && $depth < 64} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  if {$root ne $want} {
    fail "spare flop $name is not clocked through buffers from $want"
  } else {
    dict lappend clocked $cluster $want
  }
  if {$depth < 2} {
    fail "spare flop $name hangs on its clock pin's net, not on the tree"
  }
  set box [$inst getBBox]
  lappend flop_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
dict for {cluster clocks} $clocked {
  if {[lsort $clocks] ne {clk_fabric clk_video}} {
    fail "$cluster has spare flops on [lsort $clocks], not one on each clock"
  }
}

# DISTANCE
# Functional logic cells: every standard cell that is not a spare, a filler, a decap or an
# antenna diode. Flops are bucketed by 100 um, and each cell looks through the buckets within
# reach.
set bucket 100.0
foreach point $flop_points {
  lassign $point x y
  lappend grid([expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]) $point
}
set span [expr {int(ceil($reach / $bucket))}]
set worst 0.0
set worst_name ""
set far 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match spare_* [$inst getName]]
      || [regexp {^sg13g2_(fill|decap|antennanp)} $master_name]} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set bx [expr {int(floor($x / $bucket))}]
  set by [expr {int(floor($y / $bucket))}]
  set best 1e9
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![info exists grid($i,$j)]} {
        continue
      }
      foreach point $grid($i,$j) {
        lassign $point px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best} {
          set best $distance
        }
      }
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_name [format "%s at %.0f, %.0f" [$inst getName] $x $y]
  }
  if {$best > $reach} {
    incr far
  }
}
if {$logic == 0} {
  fail "no functional logic cell found"
}
if {$far} {
  fail [format "%d of %d functional logic cells lie over %.0f um from a spare flop, the farthest %s at %s" \
    $far $logic $reach $worst_name [expr {$worst > 1e8 ? "no flop within reach" : [format "%.1f um" $worst]}]]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set summary [format "%d clusters, %d cells, %d spare flops, %.0f um2 (%.2f%% of the core), %d used by the ECO; %d functional logic cells, farthest from a spare flop %.1f um (%s)" \
  [dict size $clusters] $cells [llength $flops] $spare_area [expr {100.0 * $spare_area / $core_area}] \
  [dict size $used] $logic $worst $worst_name]
if {[dict size $used]} {
  puts "used spares ([dict size $used]): [lsort -dictionary [dict keys $used]]"
}
if {[llength $errors]} {
  foreach message [lrange $errors 0 19] {
    puts "  $message"
  }
  if {[llength $errors] > 20} {
    puts "  ... [expr {[llength $errors] - 20}] more"
  }
  puts "FAIL spares: [llength $errors] faults; $summary"
  exit 1
}
puts "PASS spares: $summary"
