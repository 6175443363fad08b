# CLOCKS
create_clock -name clk_video -period 6.734 [get_ports clk_video]
create_clock -name clk_fabric -period 8.000 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.20 [get_clocks clk_video]
set_clock_uncertainty -setup 0.24 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_video clk_fabric}]

# MODE
# The flow sets MARGAM_TEST_PINS_FREE and leaves both test pins free, so that the scan enable
# tree and the reset bypass are buffered and the shift paths get hold repair.
if {![info exists ::env(MARGAM_TEST_PINS_FREE)]} {
  # Functional mode: every reset synchronizer is in use.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode: every scan flop takes its functional input and every clock gate its enable.
  set_case_analysis 0 [get_ports scan_enable]
}

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set video [at_mean_arrival clk_video]
set fabric [at_mean_arrival clk_fabric]

# CLK_VIDEO: VIDEO LINKS
set_input_delay {*}$video -max 2.7 [get_ports {vin*_data* vin*_valid}]
set_input_delay {*}$video -min 0.0 [get_ports {vin*_data* vin*_valid}]
set_output_delay {*}$video -max 3.4 [get_ports {vout*_data* vout*_valid}]
set_output_delay {*}$video -min 0.0 [get_ports {vout*_data* vout*_valid}]

# CLK_FABRIC: STREAM
set_input_delay {*}$fabric -max 3.6 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$fabric -min 0.0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser s_axis_tvalid}]
set_output_delay {*}$fabric -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$fabric -min 0.0 [get_ports s_axis_tready]

# CLK_FABRIC: REGISTER PORT
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$fabric -max 2.8 $axil_inputs
set_input_delay {*}$fabric -min 0.0 $axil_inputs
set_output_delay {*}$fabric -max 2.8 $axil_outputs
set_output_delay {*}$fabric -min 0.0 $axil_outputs

# CLK_FABRIC: PTP TIME AND INTERRUPT
set_input_delay {*}$fabric -max 2.8 [get_ports ptp_*]
set_input_delay {*}$fabric -min 0.0 [get_ports ptp_*]
set_output_delay {*}$fabric -max 2.8 [get_ports irq]
set_output_delay {*}$fabric -min 0.0 [get_ports irq]

# SCAN PORTS
# The scan ports carry nothing in functional mode, so they are bounded like asynchronous pins.
# OpenSTA times no path from an input that has no arrival, so each scan input also gets one at
# the clock of its chain. Without it the first scan pin of every chain stayed unconstrained.
set video_pins {}
foreach pin [all_registers -clock clk_video -data_pins] {
  dict set video_pins [get_full_name $pin] 1
}
foreach port [get_ports scan_in*] {
  set budget $fabric
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[dict exists $video_pins [get_full_name $pin]]} {
      set budget $video
    }
  }
  set_input_delay {*}$budget -max 0.0 $port
  set_input_delay {*}$budget -min 0.0 $port
}
set_max_delay 6.734 -ignore_clock_latency -from [get_ports scan_in*]
# Scan inputs in functional mode: see above.
set_false_path -hold -from [get_ports scan_in*]
# Scan outputs in functional mode: see above.
set_max_delay 6.734 -ignore_clock_latency -to [get_ports scan_out*]
# Scan outputs in functional mode: see above.
set_false_path -hold -to [get_ports scan_out*]

# RESETS
# Each reset pin is asserted asynchronously in its own domain and through a synchronizer in the
# other, and released through a synchronizer in each, so both keep a bound of one video period
# and no hold check.
set_max_delay 6.734 -ignore_clock_latency -from [get_ports {rst_video_n rst_fabric_n}]
# Asynchronous reset pins: see the bound above.
set_false_path -hold -from [get_ports {rst_video_n rst_fabric_n}]

# CLOCK CROSSINGS
# Every flop that the other clock reaches is a synchronizer first stage, a Gray pointer stage or
# a register loaded from data held by a synchronized toggle. These paths are bounded by the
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
