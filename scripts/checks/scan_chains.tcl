source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist_file arguments_file
set chains 8

# A chain link may pass through buffers, delay cells and inverters from hold repair and port
# buffering. Each link returns the flops or ports that it reaches and the inversion on the way.
proc follow {net polarity} {
  set found {}
  set queue [list $net $polarity]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict exists $::scan_outputs $net]} {
      lappend found [list port [dict get $::scan_outputs $net] $polarity]
    }
    if {![info exists ::loads($net)]} {
      continue
    }
    foreach {instance pin} $::loads($net) {
      set cell $::master($instance)
      if {$pin eq "SCD" && [string match sg13g2_sdf* $cell]} {
        lappend found [list flop $instance $polarity]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
        lappend queue [netlist_pin $instance X] $polarity
      } elseif {$pin eq "A" && [string match sg13g2_inv_* $cell]} {
        lappend queue [netlist_pin $instance Y] [expr {!$polarity}]
      }
    }
  }
  return $found
}

# READ
set start [clock milliseconds]
set count [netlist_read $netlist_file]
set port_nets {}
set scan_outputs {}
foreach {name direction} $::ports {
  dict set port_nets $name [netlist_alias $name]
  if {[regexp {^scan_out\[(\d+)\]$} $name -> index]} {
    dict set scan_outputs [netlist_alias $name] $index
  }
}
# Spare flops (instances spare_*) serve no function and stay off the chains, so they are
# counted apart from the functional scan flops.
set scan_flops 0
set spare_flops {}
foreach instance [array names ::master] {
  if {[string match sg13g2_sdf* $::master($instance)]} {
    if {[string match spare_* $instance]} {
      lappend spare_flops $instance
    } else {
      incr scan_flops
    }
  }
}
puts "netlist $netlist_file: $count instances, $scan_flops functional scan flops, [llength $spare_flops] spare flops"


# TRACE
set errors {}
set lengths {}
set inversions {}
set on_chain {}
for {set index 0} {$index < $chains} {incr index} {
  if {![dict exists $port_nets "scan_in\[$index\]"] || ![dict exists $port_nets "scan_out\[$index\]"]} {
    error "netlist has no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set net [dict get $port_nets "scan_in\[$index\]"]
  set polarity 0
  set length 0
  set ended 0
  while {!$ended} {
    set reached [follow $net $polarity]
    set flops [lsearch -all -inline -index 0 $reached flop]
    set ports [lsearch -all -inline -index 0 $reached port]
    if {[llength $flops] > 1} {
      lappend errors "chain $index forks after $length flops into [llength $flops] scan inputs"
      break
    }
    if {[llength $flops] == 1} {
      lassign [lindex $flops 0] kind instance polarity
      if {[dict exists $on_chain $instance]} {
        lappend errors "chain $index reaches $instance a second time"
        break
      }
      if {[string match spare_* $instance]} {
        lappend errors "chain $index reaches spare flop $instance"
        break
      }
      dict set on_chain $instance $index
      incr length
      set q [netlist_pin $instance Q]
      set net [expr {$q ne "" ? $q : [netlist_pin $instance Q_N]}]
      if {$q eq ""} {
        set polarity [expr {!$polarity}]
      }
      continue
    }
    set ended 1
    set endings [lsearch -all -inline -index 1 $ports $index]
    if {[llength $endings] != 1} {
      lappend errors "chain $index stops after $length flops without reaching scan_out\[$index\]"
    } else {
      set polarity [lindex $endings 0 2]
    }
  }
  if {$length == 0} {
    lappend errors "chain $index holds no flop"
  }
  lappend lengths $length
  lappend inversions $polarity

  # A last flop without reset leaves scan_out unknown after reset in functional mode
  set ending ""
  if {$length > 0} {
    set reset [netlist_pin $instance RESET_B]
    set tied [expr {$reset eq "1'b1"}]
    foreach {driver pin} [expr {[info exists ::loads($reset)] ? $::loads($reset) : {}}] {
      if {[string match sg13g2_tiehi* $::master($driver)]} {
        set tied 1
      }
    }
    set ending [format ", last %s%s" $instance [expr {$tied ? " (no reset)" : ""}]]
  }
  puts [format "chain %d: %d flops%s%s" $index $length [expr {$polarity ? ", inverting" : ""}] $ending]
}

# SUMMARY
set stitched [dict size $on_chain]
if {$stitched != $scan_flops} {
  lappend errors "[expr {$scan_flops - $stitched}] of $scan_flops functional scan flops are on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "longest chain over shortest %.3f, %d of %d functional scan flops stitched, %d spare flops off the chains, %.1f s" \
  [expr {$shortest > 0 ? double($longest) / $shortest : 0}] $stitched $scan_flops [llength $spare_flops] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

set file [open $arguments_file w]
for {set index 0} {$index < $chains} {incr index} {
  puts $file "+length$index=[lindex $lengths $index] +invert$index=[lindex $inversions $index]"
}
close $file

foreach message $errors {
  puts "FAIL $message"
}
exit [expr {[llength $errors] > 0}]
