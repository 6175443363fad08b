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
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  puts [string range $text 0 2000]
  puts "FAIL views_sdc $name: $count unconstrained endpoints"
  set failed 1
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
  puts "PASS views_sdc $name: setup $setup ns, hold $hold ns, every object matched, no unconstrained endpoint"
}
exit $failed
