# LIBRARIES AND PARASITICS
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(MARGAM_NETLIST)
link_design margam_aemb
read_spef $::env(MARGAM_SPEF)

set name "$::env(MARGAM_MODE) $corner"
set failed 0

# CONSTRAINTS
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(MARGAM_SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$read_error} {
  puts "FAIL views_sdc $name: the SDC stopped with: $message"
  exit 1
}
set unmatched [regexp -all -line {^Warning( \d+)?: .* not found\.?$} $text]
set warnings [regexp -all -line {^Warning( \d+)?: } $text]
if {$unmatched} {
  puts "FAIL views_sdc $name: $unmatched objects match nothing"
  set failed 1
} elseif {$warnings} {
  puts "FAIL views_sdc $name: $warnings warnings while reading the SDC"
  set failed 1
}

# ENDPOINTS
# check_setup lists every endpoint with no clocked arrival. An asynchronous input that reaches a
# register's data pin (a reset pin that drives the other clock's reset synchronizer) has no input
# delay and is bounded by set_max_delay -ignore_clock_latency instead, as the sign-off command's
# timing section asks of asynchronous inputs; check_setup lists its endpoint all the same. Such an
# endpoint counts as constrained only when that bound times a path to it. Any other listed
# endpoint, or a line that this script does not read, fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set bounded 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.?\n(.*)$} $text -> count listed]} {
  set unbounded {}
  set unread {}
  set read 0
  foreach line [split [string trimright $listed] "\n"] {
    if {![regexp {^  (\S+)$} $line -> endpoint]} {
      lappend unread $line
      continue
    }
    incr read
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} {
      set object [get_ports -quiet $endpoint]
    }
    set paths {}
    if {[llength $object]} {
      set paths [find_timing_paths -to $object -path_delay max]
    }
    set by_bound 0
    foreach path $paths {
      if {[$path is_path_delay]} {
        set by_bound 1
      }
    }
    if {$by_bound} {
      incr bounded
    } else {
      lappend unbounded $endpoint
    }
  }
  if {[llength $unread] || $read != $count} {
    puts $text
    puts "FAIL views_sdc $name: check_setup listed $count unconstrained endpoints and this script read $read"
    set failed 1
  } elseif {[llength $unbounded]} {
    puts [string range [join $unbounded "\n"] 0 2000]
    puts "FAIL views_sdc $name: [llength $unbounded] unconstrained endpoints"
    set failed 1
  }
} elseif {[string trim $text] ne ""} {
  puts $text
  puts "FAIL views_sdc $name: check_setup reported a line that this script does not read"
  set failed 1
}

# SLACK
set setup [sta::format_time [sta::worst_slack_cmd max] 4]
set hold [sta::format_time [sta::worst_slack_cmd min] 4]
if {$setup < 0.0 || $hold < 0.0} {
  report_checks -path_delay min_max -digits 3
  puts "FAIL views_sdc $name: setup $setup ns, hold $hold ns"
  set failed 1
}
if {!$failed} {
  puts "PASS views_sdc $name: setup $setup ns, hold $hold ns, every object matched, no unconstrained endpoint ($bounded bounded by set_max_delay alone)"
}
exit $failed
