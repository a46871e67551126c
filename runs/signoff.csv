name,figure,value
santee_rx,bench_latency_cycles,19340
santee_rx,bench_overrun_symbols,0
santee_rx,cell_area_um2,812176
santee_rx,core_area_um2,3.59806e+06
santee_rx,die_area_um2,3.97586e+06
santee_rx,excepted_endpoints,9464
santee_rx,exceptions,14
santee_rx,hold_slack_ns,0.060233
santee_rx,max_delays_ns,58.333
santee_rx,period_ns,8.333
santee_rx,power_mw,25.6076
santee_rx,setup_slack_ns,0.782202
santee_rx,synth_cells,38554
santee_rx,timed_endpoints,55912
santee_rx,wire_length_um,3.33282e+06
santee_rx-eco,bench_latency_cycles,19340
santee_rx-eco,bench_overrun_symbols,0
santee_rx-eco,cell_area_um2,812176
santee_rx-eco,core_area_um2,3.59806e+06
santee_rx-eco,die_area_um2,3.97586e+06
santee_rx-eco,excepted_endpoints,9466
santee_rx-eco,exceptions,14
santee_rx-eco,hold_slack_ns,0.06025
santee_rx-eco,max_delays_ns,58.333
santee_rx-eco,period_ns,8.333
santee_rx-eco,power_mw,25.6083
santee_rx-eco,setup_slack_ns,0.781872
santee_rx-eco,synth_cells,38288
santee_rx-eco,timed_endpoints,55918
santee_rx-eco,wire_length_um,3.33506e+06
