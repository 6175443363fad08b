set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# SCAN FLOPS BY DOMAIN
set domains {clk_video clk_fabric}
foreach clock $domains {
  set members($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    # Spare flops (spares.tcl) stay out of the chains.
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend members($clock) $inst
    }
  }
}

# A register that takes data from the other clock or from a constant is a synchronizer first
# stage. No chain may end on one, because the scan output would then load it.
set first_stages {}
foreach clock $domains other [lreverse $domains] {
  set domain {}
  foreach inst $members($clock) {
    dict set domain [$inst getName] 1
  }
  foreach pin [get_fanout -from [all_registers -clock $other -output_pins] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {[dict exists $domain $name]} {
      dict set first_stages $name 1
    }
  }
  foreach inst $members($clock) {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}

# A register without a reset would leave its chain's scan output unknown after reset, so it may
# not end a chain either. Its reset pin is tied high.
set no_reset {}
foreach clock $domains {
  foreach inst $members($clock) {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set driver [[$reset getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      dict set no_reset [$inst getName] 1
    }
  }
}

# CHAINS PER DOMAIN
# The split between the domains is the one that brings the longest and shortest chain closest.
set best_ratio 1e9
for {set video_chains 1} {$video_chains < $chains} {incr video_chains} {
  set video_length [expr {double([llength $members(clk_video)]) / $video_chains}]
  set fabric_length [expr {double([llength $members(clk_fabric)]) / ($chains - $video_chains)}]
  set ratio [expr {max($video_length, $fabric_length) / max(1.0, min($video_length, $fabric_length))}]
  if {$ratio < $best_ratio} {
    set best_ratio $ratio
    set count(clk_video) $video_chains
    set count(clk_fabric) [expr {$chains - $video_chains}]
  }
}

# ORDER BY LOCATION
# Each domain is walked in 30 um bands, west to east and back, and the walk is cut into equal
# pieces, so every hop is short.
set band [expr {round(30.0 * $dbu)}]
set chain_index 0
set chain_list {}
foreach clock $domains {
  set keyed {}
  foreach inst $members($clock) {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set total [llength $ordered]
  for {set piece 0} {$piece < $count($clock)} {incr piece} {
    set first [expr {$piece * $total / $count($clock)}]
    set last [expr {($piece + 1) * $total / $count($clock) - 1}]
    set chain [lrange $ordered $first $last]

    # Swap a first stage or a register without reset at the tail with the nearest earlier
    # register that is neither.
    set tail [expr {[llength $chain] - 1}]
    for {set index $tail} {$index >= 0} {incr index -1} {
      set name [[lindex $chain $index] getName]
      if {![dict exists $first_stages $name] && ![dict exists $no_reset $name]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 930 "Chain $chain_index holds only synchronizer first stages and registers without reset."
    }
    if {$index != $tail} {
      set keep [lindex $chain $index]
      lset chain $index [lindex $chain $tail]
      lset chain $tail $keep
    }
    lappend chain_list [list $chain_index $clock $chain]
    incr chain_index
  }
}

# STITCH
# Ports already carry the buffers that global placement inserted, so scan inputs connect behind
# the input buffer and scan outputs in front of the output buffer.
proc margam_port_net {term} {
  set net [$term getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

proc margam_remove_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set enable_net [margam_port_net [$block findBTerm scan_enable]]
foreach entry $chain_list {
  lassign $entry index clock chain
  set previous [margam_port_net [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    $scan_data disconnect
    $scan_data connect $previous
    $scan_enable disconnect
    $scan_enable connect $enable_net
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $output connect $previous
    }
  }

  # The RTL ties every scan output low. The tie goes, and the last register drives the port.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set driver [[$out_term getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set tied [$load getNet]
    $load disconnect
    $load connect $previous
  } else {
    set tied [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
  }
  if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    margam_remove_tie $tied
  }
  utl::info FLW 931 "Scan chain $index on $clock: [llength $chain] flops."
}

utl::info FLW 932 [format "Longest chain over shortest %.3f." $best_ratio]

# SCAN PORT BUFFERS
source $::env(MARGAM_SCRIPTS)/scan_ports.tcl
margam_buffer_scan_ports ""
