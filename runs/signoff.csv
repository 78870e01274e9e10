name,figure,value
met_asap7,bench_event_cycles_max,224
met_asap7,bench_event_cycles_min,224
met_asap7,bench_latency_cycles,235
met_asap7,cell_area_um2,4063.94
met_asap7,core_area_um2,7577.34
met_asap7,die_area_um2,7977.35
met_asap7,excepted_endpoints,0
met_asap7,exceptions,2
met_asap7,hold_slack_ns,0.00914
met_asap7,period_ns,1
met_asap7,power_mw,5.07
met_asap7,setup_slack_ns,0.102624
met_asap7,synth_cells,18198
met_asap7,timed_endpoints,27608
met_asap7,wire_length_um,103252
met_asap7_1120,bench_event_cycles_max,224
met_asap7_1120,bench_event_cycles_min,224
met_asap7_1120,bench_latency_cycles,235
met_asap7_1120,cell_area_um2,4063.94
met_asap7_1120,core_area_um2,7577.34
met_asap7_1120,die_area_um2,7977.35
met_asap7_1120,excepted_endpoints,0
met_asap7_1120,exceptions,2
met_asap7_1120,hold_slack_ns,0.00914
met_asap7_1120,period_ns,0.8928
met_asap7_1120,power_mw,5.68724
met_asap7_1120,setup_slack_ns,0.036337
met_asap7_1120,synth_cells,18198
met_asap7_1120,timed_endpoints,27608
met_asap7_1120,wire_length_um,103252
met_asap7_rehearsal,bench_event_cycles_max,224
met_asap7_rehearsal,bench_event_cycles_min,224
met_asap7_rehearsal,bench_latency_cycles,235
met_asap7_rehearsal,cell_area_um2,4063.94
met_asap7_rehearsal,core_area_um2,7577.34
met_asap7_rehearsal,die_area_um2,7977.35
met_asap7_rehearsal,excepted_endpoints,0
met_asap7_rehearsal,exceptions,2
met_asap7_rehearsal,hold_slack_ns,0.00914
met_asap7_rehearsal,period_ns,1
met_asap7_rehearsal,power_mw,5.07126
met_asap7_rehearsal,setup_slack_ns,0.101498
met_asap7_rehearsal,synth_cells,18198
met_asap7_rehearsal,timed_endpoints,27608
met_asap7_rehearsal,wire_length_um,103284
met_asap7_saturated_hard,bench_event_cycles_max,224
met_asap7_saturated_hard,bench_event_cycles_min,224
met_asap7_saturated_hard,bench_latency_cycles,235
met_asap7_saturated_hard,cell_area_um2,4063.94
met_asap7_saturated_hard,core_area_um2,7577.34
met_asap7_saturated_hard,die_area_um2,7977.35
met_asap7_saturated_hard,excepted_endpoints,0
met_asap7_saturated_hard,exceptions,2
met_asap7_saturated_hard,hold_slack_ns,0.009054
met_asap7_saturated_hard,period_ns,1
met_asap7_saturated_hard,power_mw,5.07848
met_asap7_saturated_hard,setup_slack_ns,0.100208
met_asap7_saturated_hard,synth_cells,18429
met_asap7_saturated_hard,timed_endpoints,27608
met_asap7_saturated_hard,wire_length_um,104580
met_asap7_wide,bench_event_cycles_max,224
met_asap7_wide,bench_event_cycles_min,224
met_asap7_wide,bench_latency_cycles,235
met_asap7_wide,cell_area_um2,4106.62
met_asap7_wide,core_area_um2,8582.02
met_asap7_wide,die_area_um2,9009.48
met_asap7_wide,excepted_endpoints,0
met_asap7_wide,exceptions,2
met_asap7_wide,hold_slack_ns,0.012509
met_asap7_wide,period_ns,1
met_asap7_wide,power_mw,5.05414
met_asap7_wide,setup_slack_ns,0.061527
met_asap7_wide,synth_cells,18198
met_asap7_wide,timed_endpoints,27608
met_asap7_wide,wire_length_um,105291
met_asap7_wide_rehearsal,bench_event_cycles_max,224
met_asap7_wide_rehearsal,bench_event_cycles_min,224
met_asap7_wide_rehearsal,bench_latency_cycles,235
met_asap7_wide_rehearsal,cell_area_um2,4106.19
met_asap7_wide_rehearsal,core_area_um2,8582.02
met_asap7_wide_rehearsal,die_area_um2,9009.48
met_asap7_wide_rehearsal,excepted_endpoints,0
met_asap7_wide_rehearsal,exceptions,2
met_asap7_wide_rehearsal,hold_slack_ns,0.012914
met_asap7_wide_rehearsal,period_ns,1
met_asap7_wide_rehearsal,power_mw,5.063
met_asap7_wide_rehearsal,setup_slack_ns,0.043856
met_asap7_wide_rehearsal,synth_cells,18262
met_asap7_wide_rehearsal,timed_endpoints,27608
met_asap7_wide_rehearsal,wire_length_um,105188
met_ihp,bench_event_cycles_max,224
met_ihp,bench_event_cycles_min,224
met_ihp,bench_latency_cycles,235
met_ihp,cell_area_um2,656294
met_ihp,core_area_um2,1.17998e+06
met_ihp,die_area_um2,1.22731e+06
met_ihp,excepted_endpoints,0
met_ihp,exceptions,2
met_ihp,hold_slack_ns,0.056288
met_ihp,period_ns,5
met_ihp,power_mw,29.2748
met_ihp,setup_slack_ns,0.293747
met_ihp,synth_cells,24852
met_ihp,timed_endpoints,27608
met_ihp,wire_length_um,1.46967e+06
met_ihp_rehearsal,bench_event_cycles_max,224
met_ihp_rehearsal,bench_event_cycles_min,224
met_ihp_rehearsal,bench_latency_cycles,235
met_ihp_rehearsal,cell_area_um2,656294
met_ihp_rehearsal,core_area_um2,1.17998e+06
met_ihp_rehearsal,die_area_um2,1.22731e+06
met_ihp_rehearsal,excepted_endpoints,0
met_ihp_rehearsal,exceptions,2
met_ihp_rehearsal,hold_slack_ns,0.056319
met_ihp_rehearsal,period_ns,5
met_ihp_rehearsal,power_mw,29.2856
met_ihp_rehearsal,setup_slack_ns,0.255775
met_ihp_rehearsal,synth_cells,24852
met_ihp_rehearsal,timed_endpoints,27608
met_ihp_rehearsal,wire_length_um,1.47085e+06
met_ihp_saturated_hard,bench_event_cycles_max,224
met_ihp_saturated_hard,bench_event_cycles_min,224
met_ihp_saturated_hard,bench_latency_cycles,235
met_ihp_saturated_hard,cell_area_um2,656294
met_ihp_saturated_hard,core_area_um2,1.17998e+06
met_ihp_saturated_hard,die_area_um2,1.22731e+06
met_ihp_saturated_hard,excepted_endpoints,0
met_ihp_saturated_hard,exceptions,2
met_ihp_saturated_hard,hold_slack_ns,0.056357
met_ihp_saturated_hard,period_ns,5
met_ihp_saturated_hard,power_mw,29.3009
met_ihp_saturated_hard,setup_slack_ns,0.293818
met_ihp_saturated_hard,synth_cells,24780
met_ihp_saturated_hard,timed_endpoints,27608
met_ihp_saturated_hard,wire_length_um,1.47914e+06
met_ihp_seu,bench_event_cycles_max,224
met_ihp_seu,bench_event_cycles_min,224
met_ihp_seu,bench_latency_cycles,235
met_ihp_seu,cell_area_um2,828206
met_ihp_seu,core_area_um2,1.42879e+06
met_ihp_seu,die_area_um2,1.47943e+06
met_ihp_seu,excepted_endpoints,0
met_ihp_seu,exceptions,2
met_ihp_seu,hold_slack_ns,0.055674
met_ihp_seu,period_ns,5
met_ihp_seu,power_mw,35.5262
met_ihp_seu,setup_slack_ns,0.162728
met_ihp_seu,synth_cells,31539
met_ihp_seu,timed_endpoints,32064
met_ihp_seu,wire_length_um,2.3763e+06
