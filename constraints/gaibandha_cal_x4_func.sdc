# gaibandha_cal_x4, functional mode

# core_clk
create_clock -name core_clk -period 6.25 -waveform {0 3.125} [get_ports core_clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axil_clk
# The clock generator divides core_clk by 2 with rising edges aligned. Both clocks enter on
# their own ports, so axil_clk is a second primary clock with the same time origin and the
# paths between the two are timed as synchronous.
create_clock -name axil_clk -period 12.5 -waveform {0 6.25} [get_ports axil_clk]
set_clock_uncertainty -setup 0.375 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# Between the clocks
# A path from one clock to the other takes the larger setup uncertainty of the two.
set_clock_uncertainty -setup 0.375 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.375 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan is off in functional mode. Held low, scan_en gives every clock gate and flop its
# functional input, and scan_mode hands the domain resets to the synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axil_edge [at_mean_arrival axil_clk]

# Modulator bus and PN outputs
set modulator_budget 2.5
set_input_delay {*}$core_edge -max $modulator_budget [get_ports mod_sel*]
set_input_delay {*}$core_edge -min 0.0 [get_ports mod_sel*]
set_output_delay {*}$core_edge -max $modulator_budget [get_ports pn_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports pn_out*]

# AXI4-Stream
set stream_budget 2.2
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast m_axis_tdest*}]
set_input_delay {*}$core_edge -max $stream_budget $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max $stream_budget $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# AXI4-Lite
set register_budget 5.6
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_edge -max $register_budget $register_inputs
set_input_delay {*}$axil_edge -min 0.0 $register_inputs
set_output_delay {*}$axil_edge -max $register_budget $register_outputs
set_output_delay {*}$axil_edge -min 0.0 $register_outputs

# Scan ports
# With scan_en held low the scan ports carry no data. A small budget keeps them
# constrained, and the chains start and end at the left edge beside them.
set scan_budget 1.0
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# Resets
# The reset pins are asynchronous. Each one reaches only the D input of the first flop of its
# reset_sync, so the pin gets a bound on wire and buffer delay in place of a clocked budget.
# The bound is one core_clk period.
set reset_pins [get_ports {core_rst_n axil_rst_n}]
set_max_delay 6.25 -ignore_clock_latency -from $reset_pins

# No hold check from the reset pins, because the synchronizer settles a change that lands
# next to a clock edge.
set_false_path -hold -from $reset_pins
