name,figure,value
mvdr_engine,beam_latency_spread_cycles,0
mvdr_engine,bench_beam_interval_cycles,8
mvdr_engine,bench_beam_latency_cycles,14
mvdr_engine,bench_beam_latency_min_cycles,14
mvdr_engine,bench_weight_latency_cycles,343
mvdr_engine,cell_area_um2,6079.9
mvdr_engine,core_area_um2,13617.4
mvdr_engine,die_area_um2,14140.8
mvdr_engine,excepted_endpoints,0
mvdr_engine,exceptions,2
mvdr_engine,hold_slack_ns,0.008589
mvdr_engine,period_ns,1.01725
mvdr_engine,power_mw,24.4633
mvdr_engine,setup_slack_ns,0.113379
mvdr_engine,synth_cells,31177
mvdr_engine,timed_endpoints,30240
mvdr_engine,wire_length_um,270413
mvdr_engine_1081,beam_latency_spread_cycles,0
mvdr_engine_1081,bench_beam_interval_cycles,8
mvdr_engine_1081,bench_beam_latency_cycles,14
mvdr_engine_1081,bench_beam_latency_min_cycles,14
mvdr_engine_1081,bench_weight_latency_cycles,343
mvdr_engine_1081,cell_area_um2,6079.9
mvdr_engine_1081,core_area_um2,13617.4
mvdr_engine_1081,die_area_um2,14140.8
mvdr_engine_1081,excepted_endpoints,0
mvdr_engine_1081,exceptions,2
mvdr_engine_1081,hold_slack_ns,0.008589
mvdr_engine_1081,period_ns,0.92477
mvdr_engine_1081,power_mw,26.8135
mvdr_engine_1081,setup_slack_ns,0.023571
mvdr_engine_1081,synth_cells,31177
mvdr_engine_1081,timed_endpoints,30240
mvdr_engine_1081,wire_length_um,270413
mvdr_engine_1081_grid,beam_latency_spread_cycles,0
mvdr_engine_1081_grid,bench_beam_interval_cycles,8
mvdr_engine_1081_grid,bench_beam_latency_cycles,14
mvdr_engine_1081_grid,bench_beam_latency_min_cycles,14
mvdr_engine_1081_grid,bench_weight_latency_cycles,343
mvdr_engine_1081_grid,cell_area_um2,6079.9
mvdr_engine_1081_grid,core_area_um2,13617.4
mvdr_engine_1081_grid,die_area_um2,14140.8
mvdr_engine_1081_grid,excepted_endpoints,0
mvdr_engine_1081_grid,exceptions,2
mvdr_engine_1081_grid,hold_slack_ns,0.008552
mvdr_engine_1081_grid,period_ns,0.92477
mvdr_engine_1081_grid,power_mw,26.8175
mvdr_engine_1081_grid,setup_slack_ns,0.022904
mvdr_engine_1081_grid,synth_cells,31177
mvdr_engine_1081_grid,timed_endpoints,30240
mvdr_engine_1081_grid,wire_length_um,270413
mvdr_engine_compact,beam_latency_spread_cycles,0
mvdr_engine_compact,bench_beam_interval_cycles,8
mvdr_engine_compact,bench_beam_latency_cycles,14
mvdr_engine_compact,bench_beam_latency_min_cycles,14
mvdr_engine_compact,bench_weight_latency_cycles,343
mvdr_engine_compact,cell_area_um2,6011.57
mvdr_engine_compact,core_area_um2,11518
mvdr_engine_compact,die_area_um2,11999.9
mvdr_engine_compact,excepted_endpoints,0
mvdr_engine_compact,exceptions,2
mvdr_engine_compact,hold_slack_ns,0.009458
mvdr_engine_compact,period_ns,1.01725
mvdr_engine_compact,power_mw,24.1374
mvdr_engine_compact,setup_slack_ns,0.028201
mvdr_engine_compact,synth_cells,31107
mvdr_engine_compact,timed_endpoints,30216
mvdr_engine_compact,wire_length_um,251925
mvdr_engine_grid,beam_latency_spread_cycles,0
mvdr_engine_grid,bench_beam_interval_cycles,8
mvdr_engine_grid,bench_beam_latency_cycles,14
mvdr_engine_grid,bench_beam_latency_min_cycles,14
mvdr_engine_grid,bench_weight_latency_cycles,343
mvdr_engine_grid,cell_area_um2,6079.9
mvdr_engine_grid,core_area_um2,13617.4
mvdr_engine_grid,die_area_um2,14140.8
mvdr_engine_grid,excepted_endpoints,0
mvdr_engine_grid,exceptions,2
mvdr_engine_grid,hold_slack_ns,0.008552
mvdr_engine_grid,period_ns,1.01725
mvdr_engine_grid,power_mw,24.4669
mvdr_engine_grid,setup_slack_ns,0.111922
mvdr_engine_grid,synth_cells,31177
mvdr_engine_grid,timed_endpoints,30240
mvdr_engine_grid,wire_length_um,270413
mvdr_engine_l1,beam_latency_spread_cycles,0
mvdr_engine_l1,bench_beam_interval_cycles,8
mvdr_engine_l1,bench_beam_latency_cycles,14
mvdr_engine_l1,bench_beam_latency_min_cycles,14
mvdr_engine_l1,bench_weight_latency_cycles,361
mvdr_engine_l1,cell_area_um2,5557.28
mvdr_engine_l1,core_area_um2,12895
mvdr_engine_l1,die_area_um2,13404.4
mvdr_engine_l1,excepted_endpoints,0
mvdr_engine_l1,exceptions,2
mvdr_engine_l1,hold_slack_ns,0.008836
mvdr_engine_l1,period_ns,1.01725
mvdr_engine_l1,power_mw,21.7936
mvdr_engine_l1,setup_slack_ns,0.028009
mvdr_engine_l1,synth_cells,28255
mvdr_engine_l1,timed_endpoints,28894
mvdr_engine_l1,wire_length_um,246795
mvdr_engine_l1_grid,beam_latency_spread_cycles,0
mvdr_engine_l1_grid,bench_beam_interval_cycles,8
mvdr_engine_l1_grid,bench_beam_latency_cycles,14
mvdr_engine_l1_grid,bench_beam_latency_min_cycles,14
mvdr_engine_l1_grid,bench_weight_latency_cycles,361
mvdr_engine_l1_grid,cell_area_um2,5557.28
mvdr_engine_l1_grid,core_area_um2,12895
mvdr_engine_l1_grid,die_area_um2,13404.4
mvdr_engine_l1_grid,excepted_endpoints,0
mvdr_engine_l1_grid,exceptions,2
mvdr_engine_l1_grid,hold_slack_ns,0.00883
mvdr_engine_l1_grid,period_ns,1.01725
mvdr_engine_l1_grid,power_mw,21.7972
mvdr_engine_l1_grid,setup_slack_ns,0.027824
mvdr_engine_l1_grid,synth_cells,28255
mvdr_engine_l1_grid,timed_endpoints,28894
mvdr_engine_l1_grid,wire_length_um,246795
