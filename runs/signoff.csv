name,figure,value
santee_rx,bench_latency_cycles,19340
santee_rx,bench_overrun_symbols,0
santee_rx,cell_area_um2,755320
santee_rx,core_area_um2,3.4576e+06
santee_rx,die_area_um2,3.82803e+06
santee_rx,excepted_endpoints,9132
santee_rx,exceptions,13
santee_rx,hold_slack_ns,0.050377
santee_rx,max_delays_ns,58.333
santee_rx,period_ns,8.333
santee_rx,power_mw,9.96546
santee_rx,setup_slack_ns,0.556634
santee_rx,synth_cells,33428
santee_rx,timed_endpoints,57141
santee_rx,wire_length_um,3.30495e+06
santee_rx-eco,bench_latency_cycles,19340
santee_rx-eco,bench_overrun_symbols,0
santee_rx-eco,cell_area_um2,755320
santee_rx-eco,core_area_um2,3.4576e+06
santee_rx-eco,die_area_um2,3.82803e+06
santee_rx-eco,excepted_endpoints,9134
santee_rx-eco,exceptions,13
santee_rx-eco,hold_slack_ns,0.050367
santee_rx-eco,max_delays_ns,58.333
santee_rx-eco,period_ns,8.333
santee_rx-eco,power_mw,9.96556
santee_rx-eco,setup_slack_ns,0.333977
santee_rx-eco,synth_cells,33350
santee_rx-eco,timed_endpoints,57147
santee_rx-eco,wire_length_um,3.30934e+06
