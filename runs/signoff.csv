name,figure,value
margam_a,bench_control_checked_least,1
margam_a,bench_control_packets_checked,16
margam_a,bench_embedded_channels,64
margam_a,bench_ingress_accept_permille,1000
margam_a,bench_rtp_flows,8
margam_a,bench_video_latency_cycles,6
margam_a,bench_video_pass_permille,1000
margam_a,cell_area_um2,1.79661e+06
margam_a,core_area_um2,5.4547e+06
margam_a,die_area_um2,5.6395e+06
margam_a,excepted_endpoints,6440
margam_a,exceptions,19
margam_a,hold_slack_ns,0.050596
margam_a,max_delays_ns,6.734
margam_a,period_ns,6.734
margam_a,power_mw,98.0469
margam_a,setup_slack_ns,0.044912
margam_a,synth_cells,125733
margam_a,timed_endpoints,69506
margam_a,utilization,0.501327
margam_a,wire_length_um,6.1729e+06
margam_a_eco,bench_control_checked_least,1
margam_a_eco,bench_control_packets_checked,16
margam_a_eco,bench_embedded_channels,64
margam_a_eco,bench_ingress_accept_permille,1000
margam_a_eco,bench_rtp_flows,8
margam_a_eco,bench_video_latency_cycles,6
margam_a_eco,bench_video_pass_permille,1000
margam_a_eco,cell_area_um2,1.7237e+06
margam_a_eco,core_area_um2,5.29474e+06
margam_a_eco,die_area_um2,5.47683e+06
margam_a_eco,excepted_endpoints,6440
margam_a_eco,exceptions,19
margam_a_eco,hold_slack_ns,0.04929
margam_a_eco,max_delays_ns,6.734
margam_a_eco,nets_rerouted_beyond_patch,0
margam_a_eco,period_ns,6.734
margam_a_eco,power_mw,94.4239
margam_a_eco,setup_slack_ns,0.078585
margam_a_eco,synth_cells,121268
margam_a_eco,timed_endpoints,66796
margam_a_eco,wire_length_um,5.89548e+06
margam_b,bench_control_checked_least,1
margam_b,bench_control_packets_checked,16
margam_b,bench_embedded_channels,64
margam_b,bench_ingress_accept_permille,1000
margam_b,bench_rtp_flows,8
margam_b,bench_video_latency_cycles,6
margam_b,bench_video_pass_permille,1000
margam_b,cell_area_um2,1.78234e+06
margam_b,core_area_um2,5.17238e+06
margam_b,die_area_um2,5.35292e+06
margam_b,excepted_endpoints,6444
margam_b,exceptions,19
margam_b,hold_slack_ns,0.043704
margam_b,max_delays_ns,6.734
margam_b,period_ns,6.734
margam_b,power_mw,95.6378
margam_b,setup_slack_ns,0.021568
margam_b,synth_cells,125733
margam_b,timed_endpoints,69508
margam_b,utilization,0.525931
margam_b,wire_length_um,6.07344e+06
margam_b_eco,bench_control_checked_least,1
margam_b_eco,bench_control_packets_checked,16
margam_b_eco,bench_embedded_channels,64
margam_b_eco,bench_ingress_accept_permille,1000
margam_b_eco,bench_rtp_flows,8
margam_b_eco,bench_video_latency_cycles,6
margam_b_eco,bench_video_pass_permille,1000
margam_b_eco,cell_area_um2,1.71578e+06
margam_b_eco,core_area_um2,5.01659e+06
margam_b_eco,die_area_um2,5.19442e+06
margam_b_eco,excepted_endpoints,6448
margam_b_eco,exceptions,19
margam_b_eco,hold_slack_ns,0.050149
margam_b_eco,max_delays_ns,6.734
margam_b_eco,nets_rerouted_beyond_patch,0
margam_b_eco,period_ns,6.734
margam_b_eco,power_mw,92.7944
margam_b_eco,setup_slack_ns,0.014606
margam_b_eco,synth_cells,121268
margam_b_eco,timed_endpoints,66800
margam_b_eco,wire_length_um,5.86906e+06
