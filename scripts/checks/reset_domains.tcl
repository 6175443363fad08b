set work $::env(MARGAM_WORK)
file mkdir $work

# READ
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
yosys read_slang {*}$::env(MARGAM_RTL) --top margam_aemb
yosys hierarchy -top margam_aemb
yosys proc
yosys flatten

# FUNCTIONAL MODE
# The test pins are tied to 0, so the reset bypass of scan mode folds away.
yosys delete -port margam_aemb/scan_mode margam_aemb/scan_enable
yosys connect -set scan_mode 1'b0
yosys connect -set scan_enable 1'b0
yosys opt_expr
yosys opt_clean
yosys tee -q opt_dff -nodffe -nosdff
yosys opt_clean

# Names of the objects that a selection holds
proc selected {expression} {
  set file [file join $::work selection.txt]
  yosys tee -q -o $file select -list {*}$expression
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^margam_aemb/(.+)$} [string trim $line] -> name]} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

set failures 0
proc fail {message} {
  puts "FAIL reset_domains: $message"
  incr ::failures
}

# REGISTERS
# Every register must be a plain flop with or without an asynchronous reset, so that no other
# asynchronous input escapes the search below.
set others [selected {t:$*dff* t:$*latch* %u t:$sr %u t:$adff t:$dff %u %d}]
if {[llength $others]} {
  fail "[llength $others] registers of other kinds, such as [lindex $others 0]"
}

# CLOCK DOMAINS
# A domain holds every flop clocked from its pin, directly or through a clock gate.
foreach clock {clk_video clk_fabric} {
  yosys select -set $clock w:$clock %co*:+\[CLK,GCLK\] t:\$adff t:\$dff %u %i
}
set stray [selected {t:$adff t:$dff %u @clk_video @clk_fabric %u %d}]
if {[llength $stray]} {
  fail "[llength $stray] flops on neither clock, such as [lindex $stray 0]"
}

# RESET NETS
# Each asynchronous reset net of a domain is traced back through logic and through the reset
# pins of flops. A flop of the domain met by its output asserts the net on the domain's clock.
# The domain's own reset pin asserts it between edges, but then every register of the domain is
# reset with it. Any other pin, or a flop of the other domain, fails.
set own_pin [dict create clk_video rst_video_n clk_fabric rst_fabric_n]
set other_clock [dict create clk_video clk_fabric clk_fabric clk_video]
foreach clock {clk_video clk_fabric} {
  set pin [dict get $own_pin $clock]
  set nets [selected "@$clock %ci:+\$adff\[ARST\] @$clock %d"]
  foreach net $nets {
    set name $net
    foreach alias [selected "w:$net %a"] {
      if {[regexp -all {\.} $alias] < [regexp -all {\.} $name]} {
        set name $alias
      }
    }
    set registers [llength [selected "w:$net %co:+\$adff\[ARST\] @$clock %i"]]
    set cone "w:$net %ci*:-\$adff\[CLK,D\]:-\$dff\[CLK,D\]"
    set pins [selected "$cone i:* %i w:$pin %d"]
    set flops [selected "$cone @[dict get $other_clock $clock] %i"]
    set sources [concat $pins $flops]
    if {[llength $sources]} {
      fail "$clock, $registers registers reset by $name, which [join $sources {, }] asserts between\
        edges of $clock"
    } else {
      puts "$clock: $registers registers reset by $name, asserted between edges only by $pin"
    }
  }
  if {![llength $nets]} {
    fail "no reset net found on $clock"
  }
}

if {$failures} {
  exit 1
}
puts "PASS reset_domains: every reset of each clock's registers is asserted between its edges only\
  by that clock's own reset pin"
