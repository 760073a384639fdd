name,figure,value
cal_channel,bench_cycles_per_sample,8
cal_channel,cell_area_um2,692179
cal_channel,core_area_um2,891342
cal_channel,die_area_um2,910538
cal_channel,excepted_endpoints,0
cal_channel,exceptions,1
cal_channel,hold_slack_ns,0.078411
cal_channel,period_ns,6.25
cal_channel,power_mw,59.7416
cal_channel,setup_slack_ns,0.109075
cal_channel,synth_cells,40197
cal_channel,timed_endpoints,27381
cal_channel,wire_length_um,1.50646e+06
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
gaibandha_cal_eco,bench_cycles_per_sample,8
gaibandha_cal_eco,cell_area_um2,2.16482e+06
gaibandha_cal_eco,core_area_um2,3.52125e+06
gaibandha_cal_eco,die_area_um2,3.60313e+06
gaibandha_cal_eco,excepted_endpoints,26198
gaibandha_cal_eco,exceptions,7
gaibandha_cal_eco,hold_slack_ns,0.085227
gaibandha_cal_eco,max_delays_ns,26.25
gaibandha_cal_eco,period_ns,6.25
gaibandha_cal_eco,power_mw,184.25
gaibandha_cal_eco,setup_slack_ns,0.116423
gaibandha_cal_eco,synth_cells,123433
gaibandha_cal_eco,timed_endpoints,89181
gaibandha_cal_eco,wire_length_um,6.1494e+06
gaibandha_cal_x4,bench_cycles_per_sample,8
gaibandha_cal_x4,cell_area_um2,134848
gaibandha_cal_x4,core_area_um2,4.66453e+06
gaibandha_cal_x4,die_area_um2,4.7587e+06
gaibandha_cal_x4,excepted_endpoints,2398
gaibandha_cal_x4,exceptions,7
gaibandha_cal_x4,hold_slack_ns,0.100755
gaibandha_cal_x4,max_delays_ns,26.25
gaibandha_cal_x4,period_ns,6.25
gaibandha_cal_x4,power_mw,245.443
gaibandha_cal_x4,setup_slack_ns,0.23276
gaibandha_cal_x4,synth_cells,3617
gaibandha_cal_x4,timed_endpoints,9411
gaibandha_cal_x4,wire_length_um,759600
