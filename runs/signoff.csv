name,figure,value
trig_channel,bench_cycles,5594
trig_channel,bench_latency_cycles,14
trig_channel,bench_samples_per_cycle,16
trig_channel,cell_area_um2,2538.89
trig_channel,core_area_um2,5570.43
trig_channel,die_area_um2,5975.06
trig_channel,excepted_endpoints,2022
trig_channel,exceptions,11
trig_channel,hold_slack_ns,0.007025
trig_channel,max_delays_ns,11
trig_channel,period_ns,1
trig_channel,power_mw,28.2953
trig_channel,setup_slack_ns,0.110448
trig_channel,synth_cells,13838
trig_channel,timed_endpoints,13502
trig_channel,wire_length_um,84184.7
trig_top,bench_cycles,6410
trig_top,bench_latency_cycles,20
trig_top,bench_samples_per_cycle,64
trig_top,cell_area_um2,3663.47
trig_top,core_area_um2,38602.8
trig_top,die_area_um2,39441.6
trig_top,excepted_endpoints,2230
trig_top,exceptions,11
trig_top,hold_slack_ns,0.00534
trig_top,max_delays_ns,11
trig_top,period_ns,1
trig_top,power_mw,121.957
trig_top,setup_slack_ns,0.045108
trig_top,synth_cells,18727
trig_top,timed_endpoints,18258
trig_top,wire_length_um,200943
trig_top_eco1,bench_cycles,6410
trig_top_eco1,bench_latency_cycles,20
trig_top_eco1,bench_samples_per_cycle,64
trig_top_eco1,cell_area_um2,3583.34
trig_top_eco1,core_area_um2,38602.8
trig_top_eco1,die_area_um2,39441.6
trig_top_eco1,excepted_endpoints,2174
trig_top_eco1,exceptions,11
trig_top_eco1,hold_slack_ns,0.004134
trig_top_eco1,max_delays_ns,11
trig_top_eco1,period_ns,1
trig_top_eco1,power_mw,122.128
trig_top_eco1,setup_slack_ns,0.042653
trig_top_eco1,synth_cells,18917
trig_top_eco1,timed_endpoints,18208
trig_top_eco1,wire_length_um,202805
