name,figure,value
irc_lane,cell_area_um2,1605.26
irc_lane,core_area_um2,4552.6
irc_lane,die_area_um2,4699.51
irc_lane,excepted_endpoints,0
irc_lane,exceptions,2
irc_lane,hold_slack_ns,0.011567
irc_lane,period_ns,1.0172
irc_lane,power_mw,18.0762
irc_lane,setup_slack_ns,0.036645
irc_lane,synth_cells,9327
irc_lane,timed_endpoints,6504
irc_lane,wire_length_um,59957.5
irc_lane_leakage,cell_area_um2,1631.53
irc_lane_leakage,core_area_um2,4552.6
irc_lane_leakage,die_area_um2,4699.51
irc_lane_leakage,excepted_endpoints,0
irc_lane_leakage,exceptions,2
irc_lane_leakage,hold_slack_ns,0.011541
irc_lane_leakage,period_ns,1.0172
irc_lane_leakage,power_mw,18.0507
irc_lane_leakage,setup_slack_ns,0.030118
irc_lane_leakage,synth_cells,9327
irc_lane_leakage,timed_endpoints,6504
irc_lane_leakage,wire_length_um,60088.7
irc_lane_spares,cell_area_um2,1631.53
irc_lane_spares,core_area_um2,4552.6
irc_lane_spares,die_area_um2,4699.51
irc_lane_spares,excepted_endpoints,0
irc_lane_spares,exceptions,2
irc_lane_spares,hold_slack_ns,0.011541
irc_lane_spares,period_ns,1.0172
irc_lane_spares,power_mw,18.0767
irc_lane_spares,setup_slack_ns,0.036607
irc_lane_spares,synth_cells,9327
irc_lane_spares,timed_endpoints,6504
irc_lane_spares,wire_length_um,60088.7
irc_solver,bench_join_lead_cycles,39321
irc_solver,bench_latency_cycles,13
irc_solver,bench_symbol_cycles,27648
irc_solver,cell_area_um2,6854.68
irc_solver,core_area_um2,18895.9
irc_solver,die_area_um2,19198.1
irc_solver,excepted_endpoints,0
irc_solver,exceptions,2
irc_solver,hold_slack_ns,0.010034
irc_solver,period_ns,1.0172
irc_solver,power_mw,37.3187
irc_solver,setup_slack_ns,0.017524
irc_solver,synth_cells,40692
irc_solver,timed_endpoints,28878
irc_solver,wire_length_um,271412
irc_solver_leakage,bench_join_lead_cycles,39321
irc_solver_leakage,bench_latency_cycles,13
irc_solver_leakage,bench_symbol_cycles,27648
irc_solver_leakage,cell_area_um2,6950.5
irc_solver_leakage,core_area_um2,18895.9
irc_solver_leakage,die_area_um2,19198.1
irc_solver_leakage,excepted_endpoints,0
irc_solver_leakage,exceptions,2
irc_solver_leakage,hold_slack_ns,0.010018
irc_solver_leakage,period_ns,1.0172
irc_solver_leakage,power_mw,37.3074
irc_solver_leakage,setup_slack_ns,0.017746
irc_solver_leakage,synth_cells,40692
irc_solver_leakage,timed_endpoints,28878
irc_solver_leakage,wire_length_um,271932
irc_solver_pin_faults,bench_join_lead_cycles,39321
irc_solver_pin_faults,bench_latency_cycles,13
irc_solver_pin_faults,bench_symbol_cycles,27648
irc_solver_pin_faults,cell_area_um2,7008.65
irc_solver_pin_faults,core_area_um2,18895.9
irc_solver_pin_faults,die_area_um2,19198.1
irc_solver_pin_faults,excepted_endpoints,0
irc_solver_pin_faults,exceptions,2
irc_solver_pin_faults,hold_slack_ns,0.010174
irc_solver_pin_faults,period_ns,1.0172
irc_solver_pin_faults,power_mw,37.3773
irc_solver_pin_faults,setup_slack_ns,0.027694
irc_solver_pin_faults,synth_cells,40961
irc_solver_pin_faults,timed_endpoints,28974
irc_solver_pin_faults,wire_length_um,279605
irc_solver_spares,bench_join_lead_cycles,39321
irc_solver_spares,bench_latency_cycles,13
irc_solver_spares,bench_symbol_cycles,27648
irc_solver_spares,cell_area_um2,6950.5
irc_solver_spares,core_area_um2,18895.9
irc_solver_spares,die_area_um2,19198.1
irc_solver_spares,excepted_endpoints,0
irc_solver_spares,exceptions,2
irc_solver_spares,hold_slack_ns,0.010018
irc_solver_spares,period_ns,1.0172
irc_solver_spares,power_mw,37.3189
irc_solver_spares,setup_slack_ns,0.017517
irc_solver_spares,synth_cells,40692
irc_solver_spares,timed_endpoints,28878
irc_solver_spares,wire_length_um,271932
sumas_irc,bench_join_lead_cycles,39321
sumas_irc,bench_latency_cycles,13
sumas_irc,bench_symbol_cycles,27648
sumas_irc,cell_area_um2,1423.1
sumas_irc,core_area_um2,64966.1
sumas_irc,die_area_um2,64966.1
sumas_irc,excepted_endpoints,320
sumas_irc,exceptions,14
sumas_irc,hold_slack_ns,0.01285
sumas_irc,max_delays_ns,1
sumas_irc,period_ns,1.0172
sumas_irc,power_mw,171.339
sumas_irc,setup_slack_ns,0.108241
sumas_irc,synth_cells,5498
sumas_irc,timed_endpoints,10406
sumas_irc,wire_length_um,105872
sumas_irc_leakage,bench_join_lead_cycles,39321
sumas_irc_leakage,bench_latency_cycles,13
sumas_irc_leakage,bench_symbol_cycles,27648
sumas_irc_leakage,cell_area_um2,1458.99
sumas_irc_leakage,core_area_um2,64966.1
sumas_irc_leakage,die_area_um2,64966.1
sumas_irc_leakage,excepted_endpoints,320
sumas_irc_leakage,exceptions,14
sumas_irc_leakage,hold_slack_ns,0.011253
sumas_irc_leakage,max_delays_ns,1
sumas_irc_leakage,period_ns,1.0172
sumas_irc_leakage,power_mw,171.256
sumas_irc_leakage,setup_slack_ns,0.048022
sumas_irc_leakage,synth_cells,5554
sumas_irc_leakage,timed_endpoints,10478
sumas_irc_leakage,wire_length_um,107742
sumas_irc_link_losses,bench_join_lead_cycles,39321
sumas_irc_link_losses,bench_latency_cycles,13
sumas_irc_link_losses,bench_symbol_cycles,27648
sumas_irc_link_losses,cell_area_um2,1436.22
sumas_irc_link_losses,core_area_um2,64966.1
sumas_irc_link_losses,die_area_um2,64966.1
sumas_irc_link_losses,excepted_endpoints,320
sumas_irc_link_losses,exceptions,14
sumas_irc_link_losses,hold_slack_ns,0.011228
sumas_irc_link_losses,max_delays_ns,1
sumas_irc_link_losses,period_ns,1.0172
sumas_irc_link_losses,power_mw,171.367
sumas_irc_link_losses,setup_slack_ns,0.09968
sumas_irc_link_losses,synth_cells,5577
sumas_irc_link_losses,timed_endpoints,10474
sumas_irc_link_losses,wire_length_um,107421
sumas_irc_pin_faults,bench_join_lead_cycles,39321
sumas_irc_pin_faults,bench_latency_cycles,13
sumas_irc_pin_faults,bench_symbol_cycles,27648
sumas_irc_pin_faults,cell_area_um2,1457.52
sumas_irc_pin_faults,core_area_um2,64966.1
sumas_irc_pin_faults,die_area_um2,64966.1
sumas_irc_pin_faults,excepted_endpoints,320
sumas_irc_pin_faults,exceptions,14
sumas_irc_pin_faults,hold_slack_ns,0.012865
sumas_irc_pin_faults,max_delays_ns,1
sumas_irc_pin_faults,period_ns,1.0172
sumas_irc_pin_faults,power_mw,171.329
sumas_irc_pin_faults,setup_slack_ns,0.055881
sumas_irc_pin_faults,synth_cells,5510
sumas_irc_pin_faults,timed_endpoints,10482
sumas_irc_pin_faults,wire_length_um,109191
sumas_irc_slot_settings,bench_join_lead_cycles,39321
sumas_irc_slot_settings,bench_latency_cycles,13
sumas_irc_slot_settings,bench_symbol_cycles,27648
sumas_irc_slot_settings,cell_area_um2,1435.81
sumas_irc_slot_settings,core_area_um2,64966.1
sumas_irc_slot_settings,die_area_um2,64966.1
sumas_irc_slot_settings,excepted_endpoints,320
sumas_irc_slot_settings,exceptions,14
sumas_irc_slot_settings,hold_slack_ns,0.011231
sumas_irc_slot_settings,max_delays_ns,1
sumas_irc_slot_settings,period_ns,1.0172
sumas_irc_slot_settings,power_mw,171.366
sumas_irc_slot_settings,setup_slack_ns,0.099698
sumas_irc_slot_settings,synth_cells,5565
sumas_irc_slot_settings,timed_endpoints,10470
sumas_irc_slot_settings,wire_length_um,107431
sumas_irc_spares,bench_join_lead_cycles,39321
sumas_irc_spares,bench_latency_cycles,13
sumas_irc_spares,bench_symbol_cycles,27648
sumas_irc_spares,cell_area_um2,1458.99
sumas_irc_spares,core_area_um2,64966.1
sumas_irc_spares,die_area_um2,64966.1
sumas_irc_spares,excepted_endpoints,320
sumas_irc_spares,exceptions,14
sumas_irc_spares,hold_slack_ns,0.011231
sumas_irc_spares,max_delays_ns,1
sumas_irc_spares,period_ns,1.0172
sumas_irc_spares,power_mw,171.368
sumas_irc_spares,setup_slack_ns,0.099663
sumas_irc_spares,synth_cells,5565
sumas_irc_spares,timed_endpoints,10470
sumas_irc_spares,wire_length_um,107547
sumas_irc_strobe_spacing,bench_join_lead_cycles,39321
sumas_irc_strobe_spacing,bench_latency_cycles,13
sumas_irc_strobe_spacing,bench_symbol_cycles,27648
sumas_irc_strobe_spacing,cell_area_um2,1458.99
sumas_irc_strobe_spacing,core_area_um2,64966.1
sumas_irc_strobe_spacing,die_area_um2,64966.1
sumas_irc_strobe_spacing,excepted_endpoints,320
sumas_irc_strobe_spacing,exceptions,14
sumas_irc_strobe_spacing,hold_slack_ns,0.011253
sumas_irc_strobe_spacing,max_delays_ns,1
sumas_irc_strobe_spacing,period_ns,1.0172
sumas_irc_strobe_spacing,power_mw,171.371
sumas_irc_strobe_spacing,setup_slack_ns,0.099546
sumas_irc_strobe_spacing,synth_cells,5554
sumas_irc_strobe_spacing,timed_endpoints,10478
sumas_irc_strobe_spacing,wire_length_um,107742
