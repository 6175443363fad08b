# The pin's net is read at maximum RC, and its slew from the sg13g2_buf_4 that the constraints
# assume at the slow corner.
# Environment: MARGAM_NETLIST, MARGAM_SPEF, MARGAM_CORNER (slow), MARGAM_PIN_CAP, MARGAM_PIN_SLEW.
source [file join [file dirname [info script]] .. views libraries.tcl]
read_verilog $::env(MARGAM_NETLIST)
link_design margam_aemb
read_spef $::env(MARGAM_SPEF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_video clk_fabric}]

set cap_limit $::env(MARGAM_PIN_CAP)
set slew_limit $::env(MARGAM_PIN_SLEW)
set errors {}
set figures {}
foreach clock {clk_video clk_fabric} {
  sta::redirect_string_begin
  report_net -digits 4 $clock
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    puts $text
    lappend errors "$clock: no total capacitance in the net report"
    continue
  }
  set cap [expr {$high ne "" ? $high : $low}]
  set loads [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]
  set port [get_ports $clock]
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  set load_cells {}
  foreach pin $loads {
    lappend load_cells [get_property [get_cells -of_objects $pin] ref_name]
  }
  lappend figures [format "%s %.4f pF, %.3f ns (%s)" $clock $cap $slew [join $load_cells ", "]]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [lindex $load_cells 0]]} {
    lappend errors "$clock drives [llength $loads] pins ($load_cells), not one buffer"
  }
  if {$cap > $cap_limit} {
    lappend errors [format "%s net %.4f pF, over %.3f pF" $clock $cap $cap_limit]
  }
  if {$slew > $slew_limit} {
    lappend errors [format "%s slew %.3f ns, over %.3f ns" $clock $slew $slew_limit]
  }
}
if {[llength $figures] != 2} {
  lappend errors "[llength $figures] of 2 clock pins measured"
}
if {[llength $errors]} {
  puts "FAIL clock_pins: [join $errors {; }]"
  exit 1
}
puts "PASS clock_pins: [join $figures {; }]"
