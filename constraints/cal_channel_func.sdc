# cal_channel, functional mode

# core_clk
# The partition's clock port clk carries core_clk of the top level.
create_clock -name core_clk -period 6.25 -waveform {0 3.125} [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan is off in functional mode. Held low, scan_en gives every flop and clock gate its
# functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
# Each budget is the top level's own share of the path, derived in the partition's sign-off
# configuration, so the two levels together keep the specification's port budgets.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Modulator bus and PN output
set modulator_budget 3.1
set_input_delay {*}$core_edge -max $modulator_budget [get_ports mod_sel*]
set_input_delay {*}$core_edge -min 0.0 [get_ports mod_sel*]
set_output_delay {*}$core_edge -max $modulator_budget [get_ports pn_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports pn_out]

# Configuration from the top level
# Registers of the top drive these across the die, some from the axil_clk domain, whose
# paths into core_clk have one core period like any other.
set config_budget 2.5
set config_inputs [get_ports {adapt_elem adapt_lms adapt_comb elem_shift* lms_shift* offset_shift* gain_shift*
    pn_enable pn_seed* read_index*}]
set_input_delay {*}$core_edge -max $config_budget $config_inputs
set_input_delay {*}$core_edge -min 0.0 $config_inputs

# Samples and estimate read data
set sample_budget 4.2
set sample_outputs [get_ports {sample* sample_valid}]
set_output_delay {*}$core_edge -max $sample_budget $sample_outputs
set_output_delay {*}$core_edge -min 0.0 $sample_outputs
set read_budget 4.2
set_output_delay {*}$core_edge -max $read_budget [get_ports read_data*]
set_output_delay {*}$core_edge -min 0.0 [get_ports read_data*]

# Reset
# rst_n comes from the top level's reset synchronizer on core_clk, so its release is timed
# against the flops' recovery and removal like any other synchronous input.
set reset_budget 2.5
set_input_delay {*}$core_edge -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]

# Scan ports
# With scan_en held low the scan ports carry no data. A small budget keeps them constrained.
set scan_budget 3.4
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
