name,figure,value
mvdr_engine,beam_latency_spread_cycles,0
mvdr_engine,bench_beam_interval_cycles,8
mvdr_engine,bench_beam_latency_cycles,14
mvdr_engine,bench_beam_latency_min_cycles,14
mvdr_engine,bench_weight_latency_cycles,343
mvdr_engine,cell_area_um2,5975.35
mvdr_engine,core_area_um2,13617.4
mvdr_engine,die_area_um2,14140.8
mvdr_engine,excepted_endpoints,0
mvdr_engine,exceptions,2
mvdr_engine,hold_slack_ns,0.008732
mvdr_engine,period_ns,1.01725
mvdr_engine,power_mw,24.2665
mvdr_engine,setup_slack_ns,0.027956
mvdr_engine,synth_cells,30743
mvdr_engine,timed_endpoints,30240
mvdr_engine,wire_length_um,264048
mvdr_engine_eco2,beam_latency_spread_cycles,0
mvdr_engine_eco2,bench_beam_interval_cycles,8
mvdr_engine_eco2,bench_beam_latency_cycles,14
mvdr_engine_eco2,bench_beam_latency_min_cycles,14
mvdr_engine_eco2,bench_weight_latency_cycles,343
mvdr_engine_eco2,cell_area_um2,5975.35
mvdr_engine_eco2,core_area_um2,13617.4
mvdr_engine_eco2,die_area_um2,14140.8
mvdr_engine_eco2,excepted_endpoints,0
mvdr_engine_eco2,exceptions,2
mvdr_engine_eco2,hold_slack_ns,0.008732
mvdr_engine_eco2,period_ns,1.01725
mvdr_engine_eco2,power_mw,24.2681
mvdr_engine_eco2,setup_slack_ns,0.027949
mvdr_engine_eco2,synth_cells,30674
mvdr_engine_eco2,timed_endpoints,30240
mvdr_engine_eco2,wire_length_um,264124
