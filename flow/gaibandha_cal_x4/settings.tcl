# Layout settings of gaibandha_cal_x4, by stage

# Level scripts that the shared scripts source
set level_scripts {report_level.tcl closure_level.tcl eco_level.tcl route_level.tcl}

# Kit
# The released level's shared scripts stand one folder up.
set flow_shared [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set site CoreSite

# Partition views
# make passes the partition's LEF and Liberty, early or final. Without Liberty the partition
# is a black box to timing, which serves only while its first views are being made.
set channel_master cal_channel
set channel_lef $::env(CHANNEL_LEF)
set channel_libs {}
foreach {corner variable} {slow CHANNEL_SLOW_LIB fast CHANNEL_FAST_LIB} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend ${corner}_libs $::env($variable)
        dict set channel_libs $corner $::env($variable)
    }
}
foreach file [concat $channel_lef [dict values $channel_libs]] {
    if {![file exists $file]} {
        error "partition view $file does not exist"
    }
}
set macro_lefs [list $sram_lef $channel_lef]

# Cells that no layout step may add
set layout_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}

# Floorplan
# The outline is fixed from the first synthesis of both levels. The four partitions stand in
# columns from the left strip, which carries the clock trunks, and above the bottom strip,
# which carries the port buffers of the select and PN pins and the branch of core_clk to the
# partitions.
set core_width 2414.88
set core_height 1931.58
set core_margin_x 10.08
set core_margin_y 11.34
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers Metal1-Metal5
set plan_flops 1102

# Partitions
set channel_pattern {^u_core\.g_channel\[([0-9]+)\]\.u_channel$}
set channel_count 4
set channel_width 590.40
set channel_height 1542.24
set channel_x 34.08
set channel_y 34.02
set channel_pitch 600.0

# SRAMs
# Two rows at the top as released: the upper row flush with the core top, the lower row
# mirrored 50 rows lower, pins facing the bank channel between them. Each channel's ping bank
# is in the lower row and its pong bank in the upper row, centred over its partition.
set sram_pattern {^u_core\.g_channel\[([0-9]+)\]\.u_chirp_buffer\.g_bank\[([01])\]\.u_sram\.u_macro$}
set sram_count 8
set ping_bank 0
set sram_upper_rows 32
set sram_row_step 50
set sram_centre_offset 208.32
set sram_halo_pin_side 4.0
set sram_halo 12.0

# Columns
# Nets are counted as crossing between columns where their pins lie in more than one column.
# Column boundaries run through the middle of the gaps between partitions.
set column_gap [expr {$channel_pitch - $channel_width}]

# Pins
set clock_pin_offset 10.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_edge_margin 6.0
set plan_bottom_pins [expr {$channel_count * 61}]
set plan_stream_pins 77
set plan_left_pins 146

# Power grid
# Metal1 rails and TopMetal1 straps of the top's own cells lie outside the partitions. The
# TopMetal1 straps come in pairs, so that the left strip holds one of each supply, and the
# TopMetal2 straps too, so that the bottom strip does. TopMetal2 straps are the die's supply
# pins and stay at 4.5 um or under, so the kit's wide-line spacing rule can't bind. They cross
# every partition and join its TopMetal1 supply pins.
set rail_width 0.44
set strap_width_tm1 3.2
set strap_spacing_tm1 6.0
set strap_pitch_tm1 50.4
set strap_offset_tm1 3.0
set strap_width_tm2 4.0
set strap_spacing_tm2 6.0
set strap_pitch_tm2 50.4
set strap_offset_tm2 3.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# Scan
# The top's own flops form chains 16 (core_clk) and 17 (axil_clk). Chains 0 to 15 run
# through the partitions and are wired so in the netlist.
set scan_flop sg13g2_sdfrbp_1
set synchronizer_first_stage {*_reset.stage_1$*}
set top_chains {core_clk 16 axil_clk 17}
set plan_chain_flops {core_clk 928 axil_clk 174}
set scan_enable_fanout 8
set scan_enable_port_buffer sg13g2_buf_16
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Placement
# The strips take no logic of the band: only port buffers, antenna diodes and clock buffers,
# which are put there by hand. Their density limit keeps global placement out. The channel
# above the partitions carries the top's horizontal routes past the partitions' top pins, and
# global placement keeps it thin. With 30 % of cells there, global routing on the partition's
# early views left 19 tracks of overflow in the channel above partition 1, and with 15 % one.
set strip_density 2
set channel_density 15
set place_density 0.60
set place_seed 1
set setup_margin 0.25
set antenna_diode sg13g2_antennanp

# Clock trees
# core_clk leaves the corner in two directions. A branch along the bottom strip reaches the
# four partition clock pins over equal wires: a trunk to the middle, then a split to the
# centre of each half, whose split drives its two pins. A trunk up the left strip and along
# the channel above the partitions reaches an H-tree of three levels in the band, whose taps
# serve the top's own registers, and the SRAM subtrees as released. In the left strip,
# core_clk's trunk buffers stand right of axil_clk's, so that two of the strongest buffers fit
# side by side (centres from the core's left edge).
set trunk_buffer sg13g2_buf_16
set trunk_stage_length 900.0
set trunk_port_offset 6.0
set strip_clock_x 18.0
set strip_axil_x 6.0
set channel_clock_y 1598.0
set branch_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set h_tree_levels 3
set trunk_layers Metal4-Metal5
set trunk_rule_layers Metal4:Metal5
set clock_leaf_fanout 8
set clock_max_skew 0.3
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set sram_root_buffer sg13g2_buf_8
set sram_macro_buffer sg13g2_buf_4
set sram_leaf_buffer sg13g2_buf_4
set sram_root_offset 24.0
set sram_pin_offset 14.0
set sram_clock_lead 0.2
set sram_lead_tolerance 0.05
set sram_delay_buffer sg13g2_buf_2

# Balance
# Taps are balanced as released. The partitions' registers arrive at their clock pin plus the
# partition's own latency, which its slow view gives as the clock tree path of clk; without a
# view 1.5 ns stands in. Whichever side is earlier gets delay buffers at its root until the
# two means lie within a step.
set balance_rounds 6
set tap_balance_step 0.11
set tap_delay_buffer sg13g2_buf_4
set channel_latency_plan 1.5
# The constraints' derates on cells, which apply to the partition's arcs as to any cell
set latency_late_derate 1.05
set latency_early_derate 0.95
# The levels' step is more than half the delay of one level buffer (about 0.13 ns), so that
# each buffer brings the two means closer.
set level_delay_buffer sg13g2_buf_4
set level_balance_step 0.08

# Repair behind the tree
set cts_setup_margin 0.1
set hold_margin 0.1

# Routing
# Global routing must end without overflow before the detailed router starts. Metal1 keeps
# 30 % of its tracks in hand, not the released 50 %: right above the partitions' top pins, with
# their diodes in the first rows, 45 to 60 % left one to four tracks of overflow on Metal1
# (partition's early views), all on edges with free tracks.
# Nets are routed globally without timing priority: timing-driven, one of four placements of
# the same netlist (seeds 1 to 4) ended with two tracks of overflow on Metal1 right above a
# partition, and without it none did. The top's setup slack of more than 0.25 ns needs no such
# priority.
set layer_adjustments {Metal1 0.3 Metal2 0.15 Metal3 0.2 Metal4 0.15 Metal5 0.2}
set route_congestion_rounds 100
set route_overflow_limit 0
set global_route_options {-critical_nets_percentage 0}
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Refit
# Release 2.0's layout with the re-hardened partition is repaired only where a scene misses
# these margins, the ECO stage's.
set refit_setup_margin $eco_setup_margin
set refit_hold_margin $eco_hold_margin

# Closure
# As released: setup keeps a margin against the sign-off parasitics, and the taps of the routed
# tree are rebalanced within the aims for insertion and skew, 80 ps and 50 ps inside the
# specification's limits.
set closure_setup_margin 0.15
set closure_hold_margin 0.02
set closure_sizing_rounds 4
set closure_insertion_aim 2.62
set closure_skew_aim 0.55
