name,figure,value
pollucite_hbb,bench_burst_hb_clocks,64
pollucite_hbb,bench_fill_core_cycles,16
pollucite_hbb,bench_hit_latency_hb_clocks,14
pollucite_hbb,cell_area_um2,588822
pollucite_hbb,core_area_um2,4.85506e+06
pollucite_hbb,die_area_um2,4.97166e+06
pollucite_hbb,excepted_endpoints,16856
pollucite_hbb,exceptions,40
pollucite_hbb,hold_slack_ns,0.026276
pollucite_hbb,max_delays_ns,13
pollucite_hbb,multicycles,3
pollucite_hbb,period_ns,10
pollucite_hbb,power_mw,109.452
pollucite_hbb,setup_slack_ns,0.052463
pollucite_hbb,synth_cells,33143
pollucite_hbb,timed_endpoints,53313
pollucite_hbb,wire_length_um,6.3234e+06
