name,figure,value
acton_mce-func,bench_h2n_bytes_per_ns,18.76
acton_mce-func,bench_n2h_bytes_per_ns,17.8
acton_mce-func,bench_snoop_latency_cycles,5
acton_mce-func,cell_area_um2,20115.6
acton_mce-func,core_area_um2,77189.5
acton_mce-func,die_area_um2,78400
acton_mce-func,excepted_endpoints,135890
acton_mce-func,exceptions,17
acton_mce-func,hold_slack_ns,0.008253
acton_mce-func,max_delays_ns,11
acton_mce-func,period_ns,1
acton_mce-func,power_mw,71.1515
acton_mce-func,setup_slack_ns,0.038714
acton_mce-func,synth_cells,111546
acton_mce-func,timed_endpoints,117579
acton_mce-func,wire_length_um,1.33117e+06
acton_mce-shift,bench_h2n_bytes_per_ns,18.76
acton_mce-shift,bench_n2h_bytes_per_ns,17.8
acton_mce-shift,bench_snoop_latency_cycles,5
acton_mce-shift,cell_area_um2,20115.6
acton_mce-shift,core_area_um2,77189.5
acton_mce-shift,die_area_um2,78400
acton_mce-shift,excepted_endpoints,135890
acton_mce-shift,exceptions,17
acton_mce-shift,hold_slack_ns,0.008253
acton_mce-shift,max_delays_ns,11
acton_mce-shift,period_ns,1
acton_mce-shift,power_mw,18.2139
acton_mce-shift,setup_slack_ns,0.038714
acton_mce-shift,synth_cells,111546
acton_mce-shift,timed_endpoints,117579
acton_mce-shift,wire_length_um,1.33117e+06
