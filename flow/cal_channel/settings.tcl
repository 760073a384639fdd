# Layout settings of cal_channel, by stage

# Level scripts that the shared scripts source
set level_scripts {queries.tcl report_level.tcl closure_level.tcl abstract.tcl}

# Kit
# The shared scripts stand one folder up.
set flow_shared [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set site CoreSite

# Cells that no layout step may add
# As at the released level: no latches, antenna diodes and fill cells have their own steps, and
# decap cells break the Metal1 spacing rule M1.b.
set layout_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}

# Netlist as planned
# Figures of the partition's synthesis with the port budgets that both levels' timing set. Each
# query of the flow that finds cells or ports by name must find exactly these counts, or the
# stage stops.
set plan_cells 40197
set plan_flops 3817
set plan_clock_gates 202
set plan_units {u_select_capture 302 u_element_correlator 22172 u_interleave_combiner 4199 u_cic_decimator 1484
    u_pn_generator 139 u_lms_canceller 7226 u_residual_count 5 u_halfband_1 1123 u_halfband_2 1215 u_halfband_3 999
    {} 1333}
set plan_sign_copies 4
set plan_tap_flops 384
set sign_copy_pattern {^u_lms_canceller\.sign_copy_[0-3]\$}
set tap_flop_pattern {^u_lms_canceller\.g_tap\[[0-9]+\]\.u_tap\.}

# Floorplan
# The outline is the derivative's plan: the partition's column at the top level, with the core
# inset by 4.80 um at the sides and by one row at the top and bottom.
set die_width 590.40
set die_height 1542.24
set core_inset_x 4.80
set core_inset_y 3.78
set utilization_limit 0.70
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers Metal1-Metal5

# Pins
# Bottom edge: clk at the centre, the select bits spread evenly on both sides of it in bit order
# and pn_out after them, all on the pitch of the top level's die pins below them. Top edge: the
# ports that come from the left at the top level, then the samples centred under the chirp
# buffer.
set pin_layer Metal2
set clock_pin_x 295.20
set bottom_pin_pitch 9.12
set top_pin_start 7.20
set top_pin_pitch 2.40
set sample_pin_pitch 2.88
set plan_ports {
    bottom {clk 1 mod_sel 60 pn_out 1}
    top {rst_n 1 scan_en 1 scan_in 4 scan_out 4 adapt_elem 1 adapt_lms 1 adapt_comb 1 elem_shift 4 lms_shift 5
        offset_shift 4 gain_shift 4 pn_enable 1 pn_seed 23 read_index 6 read_data 32}
    centre {sample 18 sample_valid 1}
}

# Power grid
# Metal1 rails and TopMetal1 straps as at the released level. The straps are the supply pins,
# which the top level joins from its TopMetal2 straps.
set rail_width 0.44
set strap_width_tm1 3.2
set strap_pitch_tm1 50.4
set strap_offset_tm1 12.6
set via_stack_columns 2

# Scan
# Four chains, one for each scan port. Each runs in a quarter of the width, down and up in
# lanes, so that it starts and ends at the top edge beside its scan ports.
set scan_flop sg13g2_sdfrbp_1
set scan_chain_limit 1000
set scan_chain_count 4
set scan_lanes 8
set synchronizer_first_stage {*_reset.stage_1$*}
set scan_enable_fanout 8
set scan_enable_port_buffer sg13g2_buf_16
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Placement
set place_density 0.74
set place_seed 1
set setup_margin 0.25

# Clock tree
# clk enters at the bottom centre, 760 um below the centre of the sinks. The root of the H-tree
# stands at the pin and drives the two halves of the partition from there, since a trunk
# buffer in front of it cost every sink 0.07 ns (runs cc5, cc7). Three levels split the sinks at
# their median across the long side first, so each of the 8 taps serves a box of about
# 295 x 385 um; with 16 taps the latest sink came 0.05 ns later (runs cc7, cc8). The tree
# builder makes the leaves below the taps with at most 8 sinks a leaf. The H-tree routes on
# Metal4 and Metal5 at double width and spacing, as released.
set trunk_buffer sg13g2_buf_16
set trunk_stage_length 2000.0
set trunk_port_offset 6.0
set branch_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set h_tree_axes {1 1 0}
set trunk_layers Metal4-Metal5
set trunk_rule_layers Metal4:Metal5
set clock_leaf_fanout 8
set clock_max_skew 0.1
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Taps are balanced on their latest flop, then every leaf whose flops are all a step or more
# early gets a buffer in front of it that takes it no later than the latest flop, of the first
# size in the list that fits. Both steps run on estimated wires here and the leaves again on
# the extracted wires of the closure stage.
set balance_rounds 6
set tap_balance_step 0.07

# The taps are balanced to no earlier than a set aim on estimated wires, so that the
# re-hardened partition keeps the flop arrivals that the top level's tree was balanced for
# (release 2.0's, 1.350 to 1.627 ns at the slow corner on sign-off's parasitics). With release
# 2.0's own aim of 1.623 ns the new tree's latest flop came 32 ps earlier than that. A tap later
# than the aim sets the aim itself.
set tap_balance_aim 1.650
set tap_delay_buffer sg13g2_buf_2
set leaf_balance_step 0.1
set leaf_balance_tolerance 0.0
set leaf_delay_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Repair behind the tree
set cts_setup_margin 0.1
set hold_margin 0.1

# Routing
# Detailed routing starts only from a global route without overflow.
set layer_adjustments {Metal1 0.5 Metal2 0.15 Metal3 0.2 Metal4 0.15 Metal5 0.2}
set route_congestion_rounds 100
set route_overflow_limit 0
set global_route_options {}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Closure
set closure_setup_margin 0.3
set closure_hold_margin 0.02
set closure_sizing_rounds 4
# Latest clock arrival at the slow corner with its 5 % derate that the closure stage aims at
# before routing again, and the skew from the earliest to the latest flop that rebalancing may
# reach.
set closure_insertion_aim 1.80
set closure_skew_aim 0.28
