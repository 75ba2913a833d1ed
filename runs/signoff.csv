name,figure,value
trac,bench_cycles,43994
trac,bench_fifo_overflows,0
trac,bench_fifo_peak,1
trac,bench_mpixel_per_s,165
trac,bench_readout_latency_cycles,5
trac,cell_area_um2,711027
trac,core_area_um2,7.8475e+06
trac,die_area_um2,7.99802e+06
trac,excepted_endpoints,2230
trac,exceptions,16
trac,hold_slack_ns,0.060027
trac,max_delays_ns,52.12
trac,period_ns,12.12
trac,power_mw,153.282
trac,setup_slack_ns,0.55418
trac,synth_cells,65431
trac,timed_endpoints,37381
trac,wire_length_um,4.65361e+06
trac_eco,bench_cycles,43994
trac_eco,bench_fifo_overflows,0
trac_eco,bench_fifo_peak,1
trac_eco,bench_mpixel_per_s,165
trac_eco,bench_readout_latency_cycles,5
trac_eco,cell_area_um2,717428
trac_eco,core_area_um2,7.8475e+06
trac_eco,die_area_um2,7.99802e+06
trac_eco,eco_cells_placed,299
trac_eco,excepted_endpoints,2230
trac_eco,exceptions,16
trac_eco,hold_slack_ns,0.060651
trac_eco,max_delays_ns,52.12
trac_eco,period_ns,12.12
trac_eco,power_mw,153.513
trac_eco,setup_slack_ns,0.511879
trac_eco,synth_cells,65431
trac_eco,timed_endpoints,37381
trac_eco,wire_length_um,4.72134e+06
