# cal_channel, scan shift mode at 25 MHz

# core_clk
create_clock -name core_clk -period 40.0 -waveform {0 20} [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Scan chains
# The top level passes scan_in and scan_out between its ports and the partition's, which
# adds its own wire and buffer delay to the tester's 10 ns. Its scan data can arrive just
# ahead of the mean clock arrival, so hold is taken from 0.1 ns before it.
set scan_budget 12.8
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min -0.1 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# Scan enable
# The tester's 10 ns, and about 2 ns of the top level's scan_en tree up to the partition's pin.
set scan_enable_budget 12.0
set_input_delay {*}$core_edge -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# Functional ports
# Their budgets are kept as in functional mode so that every port stays constrained.
set modulator_budget 3.1
set_input_delay {*}$core_edge -max $modulator_budget [get_ports mod_sel*]
set_input_delay {*}$core_edge -min 0.0 [get_ports mod_sel*]
set_output_delay {*}$core_edge -max $modulator_budget [get_ports pn_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports pn_out]
set config_budget 2.5
set config_inputs [get_ports {adapt_elem adapt_lms adapt_comb elem_shift* lms_shift* offset_shift* gain_shift*
    pn_enable pn_seed* read_index*}]
set_input_delay {*}$core_edge -max $config_budget $config_inputs
set_input_delay {*}$core_edge -min 0.0 $config_inputs
set sample_budget 4.2
set sample_outputs [get_ports {sample* sample_valid}]
set_output_delay {*}$core_edge -max $sample_budget $sample_outputs
set_output_delay {*}$core_edge -min 0.0 $sample_outputs
set read_budget 4.2
set_output_delay {*}$core_edge -max $read_budget [get_ports read_data*]
set_output_delay {*}$core_edge -min 0.0 [get_ports read_data*]

# Reset
# In shift mode the top level's synchronizers pass the reset pin straight through, and the
# tester holds it released while it shifts. The top's own bound on that path is half the
# shift period.
set reset_budget 10.0
set_input_delay {*}$core_edge -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
