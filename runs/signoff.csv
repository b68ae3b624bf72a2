name,figure,value
mse,bench_hop_cycles,3175
mse,bench_input_stall_cycles,0
mse,bench_latency_cycles,53
mse,cell_area_um2,19357.9
mse,core_area_um2,49036.4
mse,die_area_um2,50291.6
mse,excepted_endpoints,708
mse,exceptions,14
mse,hold_slack_ns,0.00263
mse,max_delays_ns,0.8
mse,period_ns,0.909
mse,power_mw,89.1031
mse,setup_slack_ns,0.000208
mse,synth_cells,121173
mse,timed_endpoints,87550
mse,wire_length_um,660260
