name,figure,value
vts,bench_cycles,6726
vts,bench_first_sample_latency_cycles,18
vts,bench_samples_per_kcycle,500
vts,bench_window_end_ns,48568
vts,bench_window_start_ns,3328
vts,cell_area_um2,775012
vts,core_area_um2,2.15629e+06
vts,die_area_um2,2.24854e+06
vts,excepted_endpoints,2264
vts,exceptions,14
vts,hold_slack_ns,0.051466
vts,max_delays_ns,7.52
vts,period_ns,7.52
vts,power_mw,64.3502
vts,setup_slack_ns,0.340405
vts,synth_cells,29085
vts,timed_endpoints,29439
vts,wire_length_um,2.53344e+06
