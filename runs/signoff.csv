name,figure,value
santee_rx,bench_latency_cycles,19340
santee_rx,bench_overrun_symbols,0
santee_rx,cell_area_um2,799074
santee_rx,core_area_um2,3.59806e+06
santee_rx,die_area_um2,3.97586e+06
santee_rx,excepted_endpoints,9314
santee_rx,exceptions,14
santee_rx,hold_slack_ns,0.063853
santee_rx,max_delays_ns,58.333
santee_rx,period_ns,8.333
santee_rx,power_mw,24.1253
santee_rx,setup_slack_ns,0.773521
santee_rx,synth_cells,38223
santee_rx,timed_endpoints,55597
santee_rx,wire_length_um,3.33509e+06
santee_rx-eco,bench_latency_cycles,19340
santee_rx-eco,bench_overrun_symbols,0
santee_rx-eco,cell_area_um2,799074
santee_rx-eco,core_area_um2,3.59806e+06
santee_rx-eco,die_area_um2,3.97586e+06
santee_rx-eco,excepted_endpoints,9316
santee_rx-eco,exceptions,14
santee_rx-eco,hold_slack_ns,0.063863
santee_rx-eco,max_delays_ns,58.333
santee_rx-eco,period_ns,8.333
santee_rx-eco,power_mw,24.1272
santee_rx-eco,setup_slack_ns,0.77254
santee_rx-eco,synth_cells,38082
santee_rx-eco,timed_endpoints,55603
santee_rx-eco,wire_length_um,3.33749e+06
