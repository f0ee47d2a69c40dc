name,figure,value
ics_path,cell_area_um2,262128
ics_path,core_area_um2,548014
ics_path,die_area_um2,561421
ics_path,excepted_endpoints,0
ics_path,exceptions,4
ics_path,hold_slack_ns,0.095555
ics_path,period_ns,7.233
ics_path,power_mw,22.948
ics_path,setup_slack_ns,0.963721
ics_path,synth_cells,11847
ics_path,timed_endpoints,14634
ics_path,wire_length_um,610663
ics_top,bench_cycles_per_sample,6
ics_top,bench_latency_cycles,3
ics_top,cell_area_um2,433469
ics_top,core_area_um2,3.82762e+06
ics_top,die_area_um2,3.86924e+06
ics_top,excepted_endpoints,7289
ics_top,exceptions,19
ics_top,hold_slack_ns,0.092606
ics_top,max_delays_ns,27.233
ics_top,period_ns,7.233
ics_top,power_mw,132.335
ics_top,setup_slack_ns,0.175189
ics_top,synth_cells,17757
ics_top,timed_endpoints,21898
ics_top,wire_length_um,2.54366e+06
ics_top_rx_clip,bench_cycles_per_sample,6
ics_top_rx_clip,bench_latency_cycles,3
ics_top_rx_clip,cell_area_um2,434511
ics_top_rx_clip,core_area_um2,3.82762e+06
ics_top_rx_clip,die_area_um2,3.86924e+06
ics_top_rx_clip,excepted_endpoints,7293
ics_top_rx_clip,exceptions,19
ics_top_rx_clip,hold_slack_ns,0.092606
ics_top_rx_clip,max_delays_ns,27.233
ics_top_rx_clip,period_ns,7.233
ics_top_rx_clip,power_mw,132.602
ics_top_rx_clip,setup_slack_ns,0.173812
ics_top_rx_clip,synth_cells,17795
ics_top_rx_clip,timed_endpoints,21910
ics_top_rx_clip,wire_length_um,2.57751e+06
