source [file join [file dirname [info script]] netlist.tcl]

set lef_files [lassign $argv netlist_a netlist_b spare_file]
set errors {}
proc fail {message} {
  lappend ::errors $message
}

# OUTPUT PINS
foreach lef_file $lef_files {
  set file [open $lef_file]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*DIRECTION\s+OUTPUT} $line] && $pin ne ""} {
      dict set outputs $macro $pin 1
    }
  }
  close $file
}
if {![info exists outputs] || ![dict exists $outputs sg13g2_buf_4 X]} {
  puts "FAIL patch: no output pins read from $lef_files"
  exit 1
}

# USED SPARES
if {[catch {open $spare_file} file]} {
  puts "FAIL patch: $file"
  exit 1
}
set words [lsort -unique [regexp -all -inline {\mspare_\d+_\d+_\w+} [read $file]]]
close $file

# FUNCTIONAL NETS
# Buffers, delay cells and inverter pairs that repair or the tree put in are looked through, so
# a functional net is its driving cell pin, input port or constant and the cells and output ports
# that it reaches. Loads are kept by instance, because repair in revision B may swap like pins of
# a gate. Spare cells are never looked through, since they are the patch.
proc is_output {instance pin} {
  regsub {\[\d+\]$} $pin {} pin
  dict exists $::outputs $::master($instance) $pin
}

# The netlist reader keeps a concatenation on a bus pin (the SRAM ports) as one name, so each of
# its bits is added as a connection of its own, the first name on the highest bit.
proc expand_buses {} {
  foreach instance [array names ::pins] {
    foreach {pin net} $::pins($instance) {
      if {![regexp {^\{(.*)\}$} $net -> bits]} {
        continue
      }
      set bits [split $bits ,]
      set index [llength $bits]
      foreach bit $bits {
        incr index -1
        if {![regexp {^\d+'[bh]} $bit]} {
          lappend ::loads([netlist_alias [netlist_name $bit]]) $instance "$pin\[$index\]"
        }
      }
    }
  }
}

proc is_buffer {instance} {
  expr {![string match spare_* $instance] && [regexp {^sg13g2_(buf_|dlygate)} $::master($instance)]}
}

proc is_inverter {instance} {
  expr {![string match spare_* $instance] && [string match sg13g2_inv_* $::master($instance)]}
}

proc driver {net} {
  if {[dict exists $::input_ports $net]} {
    return [list port [dict get $::input_ports $net]]
  }
  if {[info exists ::loads($net)]} {
    foreach {instance pin} $::loads($net) {
      if {[is_output $instance $pin]} {
        return [list $instance $pin]
      }
    }
  }
  return {}
}

proc input_loads {net} {
  set found {}
  if {[info exists ::loads($net)]} {
    foreach {instance pin} $::loads($net) {
      if {![is_output $instance $pin]} {
        lappend found $instance $pin
      }
    }
  }
  return $found
}

# Cells whose outputs drive nothing, such as the tree's balancing loads (clkload*), carry no
# function and differ between the revisions' trees, so they are no load of a functional net.
# Spare cells count as loads all the same.
proc drives_something {instance} {
  foreach {pin net} $::pins($instance) {
    if {$net eq "" || ![is_output $instance $pin]} {
      continue
    }
    if {[string index $net 0] eq "\{" || [dict exists $::output_ports $net] || [llength $::loads($net)] > 2} {
      return 1
    }
  }
  return 0
}

# The second inverter of a pair, if the net is an inverter output with that one load.
proc pair_partner {net} {
  set loads [input_loads $net]
  if {[llength $loads] == 2 && [is_inverter [lindex $loads 0]] && ![dict exists $::output_ports $net]} {
    return [lindex $loads 0]
  }
  return ""
}

proc functional_net {net} {
  if {$net eq ""} {
    return "open"
  }
  for {set depth 0} {$depth < 100} {incr depth} {
    lassign [driver $net] instance pin
    if {$instance eq ""} {
      return "undriven $net"
    }
    if {$instance eq "port"} {
      break
    }
    if {[string match sg13g2_tie* $::master($instance)] && ![string match spare_* $instance]} {
      set instance constant
      set pin [expr {$pin eq "L_HI" ? 1 : 0}]
      break
    }
    if {[is_buffer $instance]} {
      set net [netlist_pin $instance A]
      continue
    }
    if {[is_inverter $instance]} {
      set inner [netlist_pin $instance A]
      lassign [driver $inner] first
      if {$first ne "" && $first ne "port" && [is_inverter $first] && [pair_partner $inner] eq $instance} {
        set net [netlist_pin $first A]
        continue
      }
    }
    break
  }
  set root [expr {$instance in {port constant} ? "$instance $pin" : "$instance/$pin"}]

  set reached {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict exists $::output_ports $net]} {
      lappend reached "port [dict get $::output_ports $net]"
    }
    foreach {instance pin} [input_loads $net] {
      if {[is_buffer $instance]} {
        lappend queue [netlist_pin $instance X]
      } elseif {[is_inverter $instance] && [set second [pair_partner [netlist_pin $instance Y]]] ne ""} {
        lappend queue [netlist_pin $second Y]
      } elseif {[string match spare_* $instance] || [drives_something $instance]} {
        lappend reached $instance
      }
    }
  }
  return [list $root [lsort $reached]]
}

# A spare is in use when an output drives anything or an input other than its clock is held by
# something other than a tie cell of its own cluster.
proc in_use {instance} {
  regexp {^(spare_\d+_\d+)_} $instance -> cluster
  foreach {pin net} $::pins($instance) {
    if {$net eq "" || [string match sg13g2_tie* $::master($instance)]} {
      continue
    }
    if {[is_output $instance $pin]} {
      if {[llength $::loads($net)] > 2 || [dict exists $::output_ports $net]} {
        return 1
      }
    } elseif {$pin ne "CLK"} {
      lassign [driver $net] holder
      if {$holder eq "" || $holder eq "port" || ![string match sg13g2_tie* $::master($holder)]
          || ![string match ${cluster}_* $holder]} {
        return 1
      }
    }
  }
  return 0
}

# READ BOTH REVISIONS
foreach revision {a b} netlist_file [list $netlist_a $netlist_b] {
  if {[catch {netlist_read $netlist_file} count]} {
    puts "FAIL patch: $netlist_file not read: $count"
    exit 1
  }
  expand_buses
  set ::input_ports {}
  set ::output_ports {}
  foreach {name direction} $::ports {
    if {$direction eq "input"} {
      dict set ::input_ports [netlist_alias $name] $name
    } else {
      dict set ::output_ports [netlist_alias $name] $name
    }
  }
  set spares [lsort [lsearch -all -inline [array names ::master] spare_*]]
  set used {}
  foreach word $words {
    if {[info exists ::master($word)]} {
      lappend used $word
    }
  }
  dict set in_use $revision {}
  foreach instance $spares {
    if {[in_use $instance]} {
      dict lappend in_use $revision $instance
    }
  }
  foreach instance $used {
    dict set table $instance $revision master $::master($instance)
    foreach {pin net} $::pins($instance) {
      dict set table $instance $revision pin $pin [functional_net $net]
    }
  }
  dict set used_by $revision $used
  puts "revision [string toupper $revision] $netlist_file: $count instances, [llength $spares] spare cells,\
    [llength $used] named by $spare_file, [llength [dict get $in_use $revision]] in use"
}

# COMPARISON
proc describe {functional_net} {
  if {[llength $functional_net] != 2} {
    return $functional_net
  }
  lassign $functional_net root reached
  return "$root ([llength $reached] [expr {[llength $reached] == 1 ? "load" : "loads"}])"
}

if {[dict get $used_by a] ne [dict get $used_by b]} {
  fail "the named spares differ: A has [llength [dict get $used_by a]], B [llength [dict get $used_by b]]"
}
if {![llength [dict get $used_by a]]} {
  fail "no spare_* word of $spare_file names a spare cell"
}
foreach revision {a b} {
  foreach instance [dict get $in_use $revision] {
    if {$instance ni [dict get $used_by $revision]} {
      fail "[string toupper $revision]: $instance is in use but not named by $spare_file"
    }
  }
}

puts [format "%-24s %-22s %-6s %-48s %s" instance master pin "functional net (A)" B]
set rows 0
foreach instance [dict keys $table] {
  if {![dict exists $table $instance a] || ![dict exists $table $instance b]} {
    fail "$instance is in one revision only"
    continue
  }
  set master_a [dict get $table $instance a master]
  set master_b [dict get $table $instance b master]
  if {$master_a ne $master_b} {
    fail "$instance is $master_a in A and $master_b in B"
  }
  set pins_a [expr {[dict exists $table $instance a pin] ? [dict get $table $instance a pin] : {}}]
  set pins_b [expr {[dict exists $table $instance b pin] ? [dict get $table $instance b pin] : {}}]
  foreach pin [lsort -unique [concat [dict keys $pins_a] [dict keys $pins_b]]] {
    set net_a [expr {[dict exists $pins_a $pin] ? [dict get $pins_a $pin] : "open"}]
    set net_b [expr {[dict exists $pins_b $pin] ? [dict get $pins_b $pin] : "open"}]
    set same [expr {$net_a eq $net_b ? "same" : "DIFFERS"}]
    puts [format "%-24s %-22s %-6s %-48s %s" $instance $master_a $pin [describe $net_a] $same]
    incr rows
    if {$net_a ne $net_b} {
      fail "$instance/$pin: A on [describe $net_a], B on [describe $net_b]"
    }
  }
}

if {[llength $errors]} {
  foreach message [lrange $errors 0 19] {
    puts "  $message"
  }
  puts "FAIL patch: [llength $errors] differences between the patches of A and B"
  exit 1
}
puts "PASS patch: [dict size $table] spare cells named by $spare_file, $rows pins, on the same functional nets\
  in A and B"
