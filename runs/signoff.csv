name,figure,value
gaibandha_cal,bench_cycles_per_sample,8
gaibandha_cal,cell_area_um2,2.15227e+06
gaibandha_cal,core_area_um2,3.52125e+06
gaibandha_cal,die_area_um2,3.60313e+06
gaibandha_cal,excepted_endpoints,25994
gaibandha_cal,exceptions,7
gaibandha_cal,hold_slack_ns,0.094919
gaibandha_cal,max_delays_ns,26.25
gaibandha_cal,period_ns,6.25
gaibandha_cal,power_mw,183.288
gaibandha_cal,setup_slack_ns,0.22926
gaibandha_cal,synth_cells,122971
gaibandha_cal,timed_endpoints,88467
gaibandha_cal,wire_length_um,6.07207e+06
