set corner $::env(MARGAM_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set liberty [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $platform/lib/[lindex $liberty 0].lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[lindex $liberty 1].lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[lindex $liberty 1].lib
read_db $::env(MARGAM_ODB)
set ::clock_tree_built 1
read_sdc flow/constraints/margam_func.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics where the layout has them, else placement estimates
if {[info exists ::env(MARGAM_SPEF)] && $::env(MARGAM_SPEF) ne ""} {
  read_spef $::env(MARGAM_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# SRAM lead window at the slow corner, in ns. The fast corner is reported only.
set lead_min 0.8
set lead_max 1.2

# CLOCK PINS BY KIND
# Latencies are the late rising arrival, in ns. Macro clock pins and clock gates are kept apart
# from the register leaves.
set summary [list "corner $corner" [format "%-11s %7s %6s %7s %7s %7s %7s %9s  %s" \
  clock leaves gates min mean max skew gate_mean sram_lead]]
set details {}
set outside {}
foreach clock {clk_video clk_fabric} {
  set leaves {}
  set gates {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master]} {
      lappend macro_pins $pin
    } elseif {![string match sg13g2_slgcp* $master]} {
      lappend leaves [get_property $pin arrival_max_rise]
    }
  }
  foreach inst [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    if {[lsearch -exact [get_full_name [get_property $clock_pin clocks]] $clock] >= 0} {
      lappend gates [get_property $clock_pin arrival_max_rise]
    }
  }

  set count [llength $leaves]
  set earliest [tcl::mathfunc::min {*}$leaves]
  set latest [tcl::mathfunc::max {*}$leaves]
  set mean [expr {[tcl::mathop::+ {*}$leaves] / $count}]
  set gate_mean [expr {[llength $gates] ? [tcl::mathop::+ {*}$gates] / [llength $gates] : 0.0}]
  set leads {}
  foreach pin $macro_pins {
    set arrival [get_property $pin arrival_max_rise]
    set lead [expr {$mean - $arrival}]
    lappend leads $lead
    lappend details [format "%-40s %-10s arrival %6.3f lead %6.3f" [get_full_name $pin] $clock $arrival $lead]
    if {$corner eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
      lappend outside [format "%s %.3f" [get_full_name $pin] $lead]
    }
  }
  set lead_text [expr {[llength $leads] ? [format "%.3f..%.3f" [tcl::mathfunc::min {*}$leads] \
    [tcl::mathfunc::max {*}$leads]] : "-"}]
  lappend summary [format "%-11s %7d %6d %7.3f %7.3f %7.3f %7.3f %9.3f  %s" $clock $count [llength $gates] \
    $earliest $mean $latest [expr {$latest - $earliest}] $gate_mean $lead_text]
}

set report [open $::env(MARGAM_REPORT) w]
puts $report [join [concat $summary {{}} $details] \n]
close $report
puts [join [concat $summary {{}} $details] \n]

# An SRAM without a clock pin on the tree has no lead at all, which fails as well.
if {$corner eq "slow" && [llength $details] != 12} {
  lappend outside "[llength $details] SRAM clock pins on the tree, 12 expected"
}
if {[llength $outside]} {
  puts "FAIL sram_lead: outside $lead_min..$lead_max ns: [join $outside {, }]"
  exit 1
}
