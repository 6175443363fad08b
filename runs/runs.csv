run,revision,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct
first_placement,a,global placement,-1.88,-50.90,,,,1470845,62.9
clock_gates_placement,a,placement,-1.98,-68.54,,110,,1328654,45.1
first_clock_tree,a,clock tree,-0.21,-4.82,0.10,,,1624176,51.0
clock_tree_gates,a,clock tree,-0.73,-0.95,0.06,,,1584849,50.2
clock_tree_taps,a,clock tree,0.07,0.00,0.04,,,1569969,49.9
first_route,a,detailed route,-0.47,-1.60,-0.07,0,0,1571766,50.0
clock_tree_all_gates,a,clock tree,-0.01,-0.01,-0.68,,,1675638,52.0
clock_tree_link_gates,a,clock tree,0.05,0.00,0.05,,,1645532,51.4
outline_2688,a,clock tree,0.05,0.00,0.04,,,1666144,48.5
outline_2688,a,global route,0.05,0.00,0.00,0,,1672532,48.6
route_trial,a,global route,0.05,0.00,-0.02,0,,1651120,51.6
route_trial,a,detailed route,-0.20,-0.70,-0.02,0,0,1651518,51.6
route_trial,a,ECO with repair_design,-1.74,-92.67,0.05,0,,,
frozen_rtl_run,a,placement,0.015,0.00,,,,1333306,42.3
frozen_rtl_run,a,clock tree,0.03,0.00,0.04,,,1662050,48.4
frozen_rtl_run,a,global route,-0.03,-0.03,-0.08,0,,,
frozen_rtl_run,a,detailed route,-1.05,-8.25,-0.07,0,0,,
frozen_rtl_run,a,ECO and final,0.071,0.00,0.049,0,,1673035,48.6
frozen_rtl_run,a,ECO rerun with current script,0.061,0.00,0.049,0,,,
revision_a_signoff,a,placement,-0.003,0.00,,,,1421693,43.9
revision_a_signoff,a,clock tree,0.05,0.00,0.05,,,1657748,48.3
revision_a_signoff,a,global route,0.053,0.00,-0.015,0,,,
revision_a_signoff,a,detailed route,-0.357,-1.59,-0.019,0,0,,
revision_a_signoff,a,ECO and final,-0.080,-0.08,0.049,0,,,
eco_rounds,a,ECO round 1,-0.050,,0.049,0,,,
eco_rounds,a,ECO round 2,-0.056,,0.050,0,,,
eco_rounds,a,ECO round 3 and final,-0.027,-0.03,0.050,0,0,1664509,48.4
revision_b_refit,b,placement,0.035,0.00,,,,1417770,46.2
revision_b_refit,b,clock tree,0.03,0.00,0.00,,,1646987,50.7
revision_b_refit,b,global route,0.072,0.00,0.008,0,,,
revision_b_refit,b,detailed route,-0.195,,-0.028,0,0,,
revision_b_refit,b,ECO (one round),-0.076,,-0.051,0,,,
eco_trial_b,b,detailed route,-0.195,,-0.028,0,,,
eco_trial_b,b,ECO (round 2 kept),0.036,,0.050,0,,,
revision_a_clean,a,placement,-0.050,,,,,,
revision_a_clean,a,clock tree,0.04,0.00,0.05,,,,49.1
revision_a_clean,a,global route,0.052,0.00,0.006,0,,,
revision_a_clean,a,detailed route,-0.614,-1.52,0.000,0,0,,
revision_a_clean,a,ECO (round 1 kept),0.044,,0.038,0,,1707711,49.2
revision_b_clean,b,clock tree,,,,,,,51.5
revision_b_clean,b,global route,0.039,0.00,-0.010,0,,,
revision_b_clean,b,detailed route,-0.118,,-0.049,0,0,,
revision_b_clean,b,ECO (round 1),0.011,,0.045,0,,1695637,51.7
revision_a_full,a,placement,0.030,,,,,,
revision_a_full,a,clock tree,0.05,0.00,0.05,,,,49.0
revision_a_full,a,global route,-0.042,-0.042,0.050,0,,,
revision_a_full,a,detailed route,-0.301,,-0.052,0,0,,
revision_a_full,a,ECO (round 2 kept),0.062,,0.051,0,,1701165,49.1
revision_b_full,b,global route,0.055,0.00,0.006,0,,,
revision_b_full,b,detailed route,-0.688,,-0.019,0,0,,
revision_b_full,b,ECO (round 2 kept),0.029,,0.050,0,,1688107,51.6
revision_a_outline,a,placement,0.011,,,,,1447461,45.1
revision_a_outline,a,clock tree,,,,,,1690509,49.6
revision_a_outline,a,global route (drive buffers at the driver),0.040,0.000,0.050,0,,,
revision_a_outline,a,global route,0.040,0.000,0.050,0,,,
revision_a_outline,a,detailed route,-0.441,,-0.012,0,0,,
revision_a_outline,a,ECO (round 2 kept),0.025,,0.048,0,0,1697876,49.8
revision_b_outline,b,placement,-0.018,,,,,,
revision_b_outline,b,clock tree,,,,,,1671109,52.0
revision_b_outline,b,global route,0.056,0.000,-0.076,0,,,
revision_b_outline,b,detailed route,-0.442,,-0.015,0,0,,
revision_b_outline,b,ECO (round 3 kept),0.045,,0.050,0,0,1679955,52.2
bank_fence_trial,a,global placement (fence; stopped GPL-0304),,,,,,,
bank_fence_trial,a,placement (registers moved after global placement),-1.226,-15.91,,,,,
revision_a_diodes,a,global route,0.040,0.000,0.050,0,,,
revision_a_diodes,a,detailed route,-0.441,,-0.012,0,0,,
revision_a_diodes,a,ECO (round 2 kept),0.045,,0.002,0,0,1699583,49.8
revision_b_diodes,b,ECO (round 2 kept),0.037,,0.050,0,0,1681212,52.2
release_1_0_a,a,placement,0.011,,,,,,
release_1_0_a,a,global route,0.040,0.000,0.050,0,,,
release_1_0_a,a,detailed route,-0.441,,-0.012,0,0,,
release_1_0_a,a,ECO (round 3 kept),0.045,,0.050,0,0,1699616,49.8
release_1_0_b,b,global route,0.056,0.000,-0.363,0,,,
release_1_0_b,b,detailed route,-0.521,,-0.096,0,0,,
release_1_0_b,b,ECO (round 2 kept),0.052,,0.050,0,0,1681210,52.2
clock_entry_trial,a,global route,-0.143,-0.289,0.050,0,,,
clock_entry_trial (no_entry_tap),a,global route,0.040,0.000,0.050,0,,,
clock_entry_trial (entry_after_tree),a,global route,0.042,0.000,0.050,0,,,
release_1_1_a,a,global route,0.043,0.000,0.032,0,,,
release_1_1_a,a,detailed route,-0.484,,-0.022,0,0,,
release_1_1_a,a,ECO (round 2 kept),0.079,,0.050,0,0,1723696,50.3
release_1_1_b,b,global route,0.026,0.000,-0.070,0,,,
release_1_1_b,b,detailed route,-0.071,,0.009,0,0,,
release_1_1_b,b,ECO (round 2 kept),0.015,,0.050,0,0,1715776,52.9
rate_eco_trial,a,ECO route (15-gate decode),-1.916,,,,,,
rate_eco_trial,a,ECO route (ten-gate patch),0.324,0.000,0.048,,9,,
rate_eco_trial,b,ECO route (ten-gate patch),0.327,0.000,0.046,,6,,
rate_eco_trial,a,ECO route (RECT patches held),,,,,0,,
rate_eco_trial,b,ECO route (RECT patches held),,,,,1,,
rate_eco_trial,a,ECO route (global-route jumpers; router stopped with DRT-0206),,,,,,,
rate_eco_trial,a,ECO route with antenna passes (release attempt at 464c535; 2 nets over an antenna ratio once spliced),,,,,0,,
release_1_2_a,a,ECO layout and sign-off (margam_a_eco),0.0786,0.000,0.0493,,0,1723696,50.27
release_1_2_b,b,ECO layout and views (own views check; sign-off see record),0.0146,0.000,0.0501,,,,
rtl_mends_trial_1,a,global route,-0.005,-0.005,0.019,0,,,50.2
rtl_mends_trial_2,a,global route,-0.106,-0.307,-0.067,0,,,51.4
rtl_mends_trial_2,b,clock tree,,,,,,,54.0
release_2_0_a,a,clock tree,,,,,,1787057,50.0
release_2_0_a,a,global route,-0.033,-0.073,0.040,0,,,
release_2_0_a,a,detailed route,-0.753,,-0.023,0,,,
release_2_0_a,a,ECO (round 3 kept),0.059,,0.050,0,,1799856,50.19
release_2_0_b,b,clock tree,,,,,,1774354,52.4
release_2_0_b,b,global route,-0.020,-0.020,0.008,0,,,
release_2_0_b,b,detailed route,-0.116,,-0.016,0,,,
release_2_0_b,b,ECO round 2 (run stopped in round 3),0.045,,0.041,0,,,
release_2_0_b,b,ECO (run again; round 3 kept),0.044,,0.049,0,,1784838,52.64
release_2_0_a,a,sign-off (rtl failed),0.059,,0.050,,0,1799856,50.19
release_2_0_b,b,sign-off (rtl failed),0.044,,0.049,,0,1784838,52.64
release_2_0_regrid_a,a,global route after repair,0.035,0.000,0.049,0,,,
release_2_0_regrid_b,b,global route after repair,0.012,0.000,0.045,0,,,
release_2_0_regrid_a,a,ECO round 1,-0.045,,0.020,,,,
release_2_0_regrid_b,b,ECO round 1,-0.023,,-0.124,,,,
release_2_0_regrid_a,a,ECO round 2,-0.140,,-0.075,,,,
release_2_0_regrid_b,b,ECO round 2,-0.021,,0.047,,,,
release_2_0_regrid_a,a,ECO (round 3 kept),-0.026,,0.041,,,,
release_2_0_regrid_b,b,ECO (round 2 kept),-0.021,,0.047,,,,
release_2_0_close_a,a,clock tree,,,,,,,49.8
release_2_0_close_a,a,global route after repair,0.035,0.000,0.049,0,,,
release_2_0_close_a,a,detailed route,-0.554,,-0.016,0,,,
release_2_0_close_a,a,ECO round 1,-0.045,,0.020,,,,
release_2_0_close_a,a,ECO round 2,0.045,,0.051,,,,
release_2_0_close_a,a,ECO (round 3 kept),0.045,,0.051,,,,
release_2_0_close_a,a,sign-off (rtl open),0.045,,0.051,,0,1796608,50.13
release_2_0_close_b,b,clock tree,,,,,,,52.4
release_2_0_close_b,b,global route after repair,0.012,0.000,0.045,0,,,
release_2_0_close_b,b,detailed route,-0.439,,-0.060,0,,,
release_2_0_close_b,b,ECO round 1,-0.023,,-0.124,,,,
release_2_0_close_b,b,ECO (round 2 kept),0.022,,0.049,,,,
release_2_0_close_b,b,sign-off,0.022,,0.044,,0,1782338,52.59
