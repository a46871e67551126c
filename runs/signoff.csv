name,figure,value
santee_rx,bench_latency_cycles,19340
santee_rx,bench_overrun_symbols,0
santee_rx,cell_area_um2,749705
santee_rx,core_area_um2,3.4576e+06
santee_rx,die_area_um2,3.82803e+06
santee_rx,excepted_endpoints,9114
santee_rx,exceptions,14
santee_rx,hold_slack_ns,0.078103
santee_rx,max_delays_ns,58.333
santee_rx,period_ns,8.333
santee_rx,power_mw,9.45965
santee_rx,setup_slack_ns,1.02874
santee_rx,synth_cells,33392
santee_rx,timed_endpoints,51328
santee_rx,wire_length_um,3.19551e+06
santee_rx-eco,bench_latency_cycles,19340
santee_rx-eco,bench_overrun_symbols,0
santee_rx-eco,cell_area_um2,749705
santee_rx-eco,core_area_um2,3.4576e+06
santee_rx-eco,die_area_um2,3.82803e+06
santee_rx-eco,excepted_endpoints,9116
santee_rx-eco,exceptions,14
santee_rx-eco,hold_slack_ns,0.078132
santee_rx-eco,max_delays_ns,58.333
santee_rx-eco,period_ns,8.333
santee_rx-eco,power_mw,9.45978
santee_rx-eco,setup_slack_ns,1.0296
santee_rx-eco,synth_cells,33301
santee_rx-eco,timed_endpoints,51334
santee_rx-eco,wire_length_um,3.19877e+06
