name,figure,value
basecaller,bench_idle_end_ns,8824.67
basecaller,bench_idle_start_ns,6602.67
basecaller,bench_load_end_ns,6123.83
basecaller,bench_load_start_ns,1555.4
basecaller,bench_new_pulses_per_cycle,0.8716
basecaller,cell_area_um2,14477.2
basecaller,core_area_um2,45089.9
basecaller,die_area_um2,46037.2
basecaller,excepted_endpoints,0
basecaller,exceptions,2
basecaller,hold_slack_ns,0.009142
basecaller,period_ns,1.111
basecaller,power_mw,69.1429
basecaller,setup_slack_ns,0.088806
basecaller,synth_cells,122133
basecaller,timed_endpoints,23304
basecaller,wire_length_um,636041
