# CLOCKS
create_clock -name clk_video -period 20.000 [get_ports clk_video]
create_clock -name clk_fabric -period 20.000 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.20 [get_clocks clk_video]
set_clock_uncertainty -setup 0.24 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_video clk_fabric}]

# MODE
# Shift mode: the reset synchronizers are bypassed to the reset pins.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]
# Shift mode: the tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_video_n rst_fabric_n}]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set video [at_mean_arrival clk_video]
set fabric [at_mean_arrival clk_fabric]

# FUNCTIONAL PORTS
# The functional ports carry nothing while the chains shift, so they are bounded like
# asynchronous pins.
set functional_inputs [get_ports -filter "direction == input" {vin* s_axis_t* s_axil_* ptp_*}]
set functional_outputs [get_ports -filter "direction == output" {vout* s_axis_t* s_axil_* irq}]
# OpenSTA times no path from an input that has no arrival, so each functional input gets one at
# the clock of its interface. Without it the input registers' data pins stayed unconstrained.
set_input_delay {*}$video 0.0 [get_ports {vin*}]
set_input_delay {*}$fabric 0.0 [get_ports -filter "direction == input" {s_axis_t* s_axil_* ptp_*}]
set_max_delay 6.734 -ignore_clock_latency -from $functional_inputs
# Functional inputs in shift mode: see above.
set_false_path -hold -from $functional_inputs
# Functional outputs in shift mode: see above.
set_max_delay 6.734 -ignore_clock_latency -to $functional_outputs
# Functional outputs in shift mode: see above.
set_false_path -hold -to $functional_outputs

# SCAN PORTS
# Every chain stays in one clock domain, so each scan port is timed against the clock of the
# register at its end of the chain. Ports of an unstitched netlist take clk_fabric. The tester
# allows 8 ns on either side of the 20 ns shift cycle.
set video_pins {}
foreach pin [concat [all_registers -clock clk_video -data_pins] [all_registers -clock clk_video -clock_pins]] {
  dict set video_pins [get_full_name $pin] 1
}
foreach port [get_ports scan_in*] {
  set budget $fabric
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[dict exists $video_pins [get_full_name $pin]]} {
      set budget $video
    }
  }
  set_input_delay {*}$budget -max 8.0 $port
  set_input_delay {*}$budget -min 0.0 $port
}
foreach port [get_ports scan_out*] {
  set budget $fabric
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[dict exists $video_pins [get_full_name $pin]]} {
      set budget $video
    }
  }
  set_output_delay {*}$budget -max 8.0 $port
  set_output_delay {*}$budget -min 0.0 $port
}

# CLOCK CROSSINGS
# Functional paths between the clocks still exist in shift mode, while each chain stays in its
# own domain. Every flop that the other clock reaches is a synchronizer first stage, a Gray
# pointer stage or a register loaded from data held by a synchronized toggle. These paths are bounded by the
# shorter period because a Gray pointer can step on every video cycle. Between asynchronous
# clocks a hold check has no meaning. The dual-clock FIFO macros are left out of the search, as
# each of their ports is timed on its own clock.
foreach launch {clk_fabric clk_video} capture {clk_video clk_fabric} {
  set capture_pins {}
  foreach pin [all_registers -clock $capture -data_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set capture_pins [get_full_name $pin] 1
    }
  }
  # A clock gate inferred from a register enable takes over that register's enable logic, so its
  # enable pin is a crossing endpoint wherever the register's data pin was one.
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set gate_clocks {}
    foreach clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] {
      lappend gate_clocks [get_property $clock name]
    }
    if {$capture in $gate_clocks} {
      dict set capture_pins [get_full_name [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]] 1
    }
  }
  set launch_pins {}
  foreach pin [all_registers -clock $launch -output_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend launch_pins $pin
    }
  }
  set crossing {}
  foreach pin [get_fanout -from $launch_pins -endpoints_only -flat] {
    if {[dict exists $capture_pins [get_full_name $pin]]} {
      lappend crossing $pin
    }
  }
  if {[llength $crossing]} {
    # Crossing into the capture clock: bounded by the video period, see above.
    set_max_delay 6.734 -ignore_clock_latency -from [get_clocks $launch] -to $crossing
    # Crossing into the capture clock: no hold check, see above.
    set_false_path -hold -from [get_clocks $launch] -to $crossing
  }
}
