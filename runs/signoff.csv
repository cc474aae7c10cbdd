name,figure,value
vts,bench_cycles,6726
vts,bench_first_sample_latency_cycles,18
vts,bench_samples_per_kcycle,500
vts,bench_window_end_ns,48568
vts,bench_window_start_ns,3328
vts,cell_area_um2,766439
vts,core_area_um2,2.15629e+06
vts,die_area_um2,2.24854e+06
vts,excepted_endpoints,2268
vts,exceptions,14
vts,hold_slack_ns,0.054798
vts,max_delays_ns,7.52
vts,period_ns,7.52
vts,power_mw,64.1349
vts,setup_slack_ns,0.068858
vts,synth_cells,29151
vts,timed_endpoints,29429
vts,wire_length_um,2.54656e+06
