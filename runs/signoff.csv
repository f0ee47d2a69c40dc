name,figure,value
ics_path,cell_area_um2,263990
ics_path,core_area_um2,548014
ics_path,die_area_um2,561421
ics_path,excepted_endpoints,0
ics_path,exceptions,4
ics_path,hold_slack_ns,0.097798
ics_path,period_ns,7.233
ics_path,power_mw,23.0666
ics_path,setup_slack_ns,0.985445
ics_path,synth_cells,11847
ics_path,timed_endpoints,14718
ics_path,wire_length_um,611793
ics_top,bench_cycles_per_sample,6
ics_top,bench_latency_cycles,3
ics_top,cell_area_um2,431390
ics_top,core_area_um2,3.82762e+06
ics_top,die_area_um2,3.86924e+06
ics_top,excepted_endpoints,7701
ics_top,exceptions,19
ics_top,hold_slack_ns,0.104996
ics_top,max_delays_ns,27.233
ics_top,period_ns,7.233
ics_top,power_mw,133.074
ics_top,setup_slack_ns,0.553127
ics_top,synth_cells,17829
ics_top,timed_endpoints,22145
ics_top,wire_length_um,2.51021e+06
ics_top_out_range,bench_cycles_per_sample,6
ics_top_out_range,bench_latency_cycles,3
ics_top_out_range,cell_area_um2,429793
ics_top_out_range,core_area_um2,3.82762e+06
ics_top_out_range,die_area_um2,3.86924e+06
ics_top_out_range,excepted_endpoints,7427
ics_top_out_range,exceptions,19
ics_top_out_range,hold_slack_ns,0.088886
ics_top_out_range,max_delays_ns,27.233
ics_top_out_range,period_ns,7.233
ics_top_out_range,power_mw,132.96
ics_top_out_range,setup_slack_ns,0.469075
ics_top_out_range,synth_cells,17757
ics_top_out_range,timed_endpoints,22182
ics_top_out_range,wire_length_um,2.40875e+06
