# gaibandha_cal_x4, scan shift mode at 25 MHz

# Clocks
# Both clocks run at 40 ns from their own ports with aligned rising edges, as in functional
# mode, so the paths between them stay synchronous.
create_clock -name core_clk -period 40.0 -waveform {0 20} [get_ports core_clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name axil_clk -period 40.0 -waveform {0 20} [get_ports axil_clk]
set_clock_uncertainty -setup 0.375 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# Between the clocks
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
# Shift holds scan_mode high, so the reset pins drive the domain resets directly. scan_en is
# left free and timed below, because the tester drops it for the capture cycle and raises it
# again for the next shift, both at 25 MHz.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axil_edge [at_mean_arrival axil_clk]

# Scan chains
# A chain belongs to one clock domain, and stitching decides which, so every scan port is
# constrained against both clocks.
set scan_budget 10.0
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_input_delay {*}$axil_edge -max $scan_budget -add_delay [get_ports scan_in*]
set_input_delay {*}$axil_edge -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
set_output_delay {*}$axil_edge -max $scan_budget -add_delay [get_ports scan_out*]
set_output_delay {*}$axil_edge -min 0.0 -add_delay [get_ports scan_out*]

# Scan enable
# The tester moves scan_en after a shift or capture edge with the same 10 ns as the scan
# inputs, and it must reach every SCE pin of the flops and clock gates before the next edge.
# Of the 40 ns cycle that leaves about 28.5 ns for the buffer tree, after 0.375 ns of
# uncertainty, up to 0.8 ns of SCE setup at the slow corner and 0.3 ns of clock skew about the
# mean arrival. With a minimum of 0 the tree must also be slower than the latest clock pin
# is behind the mean arrival, plus the SCE hold time of up to 0.18 ns.
set scan_enable_budget 10.0
set_input_delay {*}$core_edge -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$axil_edge -max $scan_enable_budget -add_delay [get_ports scan_en]
set_input_delay {*}$axil_edge -min 0.0 -add_delay [get_ports scan_en]

# Functional ports
# Their budgets are kept as in functional mode so that every port stays constrained.
set modulator_budget 2.5
set_input_delay {*}$core_edge -max $modulator_budget [get_ports mod_sel*]
set_input_delay {*}$core_edge -min 0.0 [get_ports mod_sel*]
set_output_delay {*}$core_edge -max $modulator_budget [get_ports pn_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports pn_out*]

set stream_budget 2.2
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast m_axis_tdest*}]
set_input_delay {*}$core_edge -max $stream_budget $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max $stream_budget $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

set register_budget 5.6
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_edge -max $register_budget $register_inputs
set_input_delay {*}$axil_edge -min 0.0 $register_inputs
set_output_delay {*}$axil_edge -max $register_budget $register_outputs
set_output_delay {*}$axil_edge -min 0.0 $register_outputs

# Resets
# The reset pins are asynchronous and the tester holds them released while it shifts. With
# scan_mode high they reach every flop clear through the reset_sync bypass, so the bound
# covers the whole reset tree and is half the shift period.
set reset_pins [get_ports {core_rst_n axil_rst_n}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_pins

# No hold or removal check from the reset pins, because they do not move during a shift.
set_false_path -hold -from $reset_pins
