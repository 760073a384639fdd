name,figure,value
gaibandha_cal,bench_cycles_per_sample,8
gaibandha_cal,cell_area_um2,2.08272e+06
gaibandha_cal,core_area_um2,3.53725e+06
gaibandha_cal,die_area_um2,3.61932e+06
gaibandha_cal,excepted_endpoints,28976
gaibandha_cal,exceptions,8
gaibandha_cal,hold_slack_ns,0.073889
gaibandha_cal,max_delays_ns,26.25
gaibandha_cal,period_ns,6.25
gaibandha_cal,power_mw,205.192
gaibandha_cal,setup_slack_ns,0.12213
gaibandha_cal,synth_cells,113626
gaibandha_cal,timed_endpoints,84408
gaibandha_cal,wire_length_um,5.79502e+06
