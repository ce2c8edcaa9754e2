name,figure,value
mvdr_engine,beam_latency_spread_cycles,0
mvdr_engine,bench_beam_interval_cycles,8
mvdr_engine,bench_beam_latency_cycles,14
mvdr_engine,bench_beam_latency_min_cycles,14
mvdr_engine,bench_weight_latency_cycles,343
mvdr_engine,cell_area_um2,5925.71
mvdr_engine,core_area_um2,13617.4
mvdr_engine,die_area_um2,14140.8
mvdr_engine,excepted_endpoints,0
mvdr_engine,exceptions,2
mvdr_engine,hold_slack_ns,0.009695
mvdr_engine,period_ns,1.01725
mvdr_engine,power_mw,24.2938
mvdr_engine,setup_slack_ns,0.027652
mvdr_engine,synth_cells,30726
mvdr_engine,timed_endpoints,30008
mvdr_engine,wire_length_um,263370
mvdr_engine_eco1,beam_latency_spread_cycles,0
mvdr_engine_eco1,bench_beam_interval_cycles,8
mvdr_engine_eco1,bench_beam_latency_cycles,14
mvdr_engine_eco1,bench_beam_latency_min_cycles,14
mvdr_engine_eco1,bench_weight_latency_cycles,343
mvdr_engine_eco1,cell_area_um2,5925.71
mvdr_engine_eco1,core_area_um2,13617.4
mvdr_engine_eco1,die_area_um2,14140.8
mvdr_engine_eco1,excepted_endpoints,0
mvdr_engine_eco1,exceptions,2
mvdr_engine_eco1,hold_slack_ns,0.009695
mvdr_engine_eco1,period_ns,1.01725
mvdr_engine_eco1,power_mw,24.3411
mvdr_engine_eco1,setup_slack_ns,0.027652
mvdr_engine_eco1,synth_cells,30743
mvdr_engine_eco1,timed_endpoints,30008
mvdr_engine_eco1,wire_length_um,263383
