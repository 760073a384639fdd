# Layout settings of gaibandha_cal, by stage

# Level scripts that the shared scripts source, none at the released level
set level_scripts {}

# Kit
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
set layer_map $platform_dir/sg13g2.map
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds $sram_dir/gds/$sram_master.gds
set macro_lefs [list $sram_lef]
set site CoreSite

# Cells that no layout step may add
# The latch and its kin serve no function here, antenna diodes and fill cells have their own
# steps, and decap cells break the Metal1 spacing rule M1.b.
set layout_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}

# Floorplan
# The core holds the synthesized cells, each flop already counted as the scan flop that
# replaces it, and the SRAMs at 63 %, as a rectangle 1.25 times as wide as it is high. The die leaves a margin for the pins of whole sites and rows.
set core_utilization 0.63
set core_aspect 1.25

# Frozen outline
# Derived once from the netlist of the RTL freeze (62.9 % at 1.25:1). Later netlists are placed
# in it and may fill up to 66 % of it.
set frozen_core_width 2098.08
set frozen_core_height 1678.32
set frozen_utilization_limit 0.66
set core_margin_x 10.08
set core_margin_y 11.34
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers Metal1-Metal5

# Macros
# Two rows of SRAMs at the top of the core, pins facing a bank channel between them. Each
# channel's ping bank sits in the lower row and its pong bank in the upper row, centred in
# the channel's column. The halo is thin on the pin side so that the read capture flops sit
# at the DOUT pins.
set bank_channel_height 70.0
set sram_halo_pin_side 4.0
set sram_halo 12.0
set sram_channel_pattern {g_channel\[([0-9]+)\]}
set sram_bank_pattern {g_bank\[([01])\]}
set ping_bank 0

# Pins
# Clock pins at the bottom-left corner, then a stretch of the bottom edge kept free of select
# pins for the clock trunk.
set clock_pin_offset 10.0
set clock_free_length 150.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_edge_margin 6.0

# Power grid
# Straps stay at 4.5 um or under, so the kit's wide-line spacing rule on TopMetal2 can't bind.
set rail_width 0.44
set strap_width_tm1 3.2
set strap_pitch_tm1 50.4
set strap_offset_tm1 12.6
set strap_width_tm2 4.0
set strap_pitch_tm2 50.4
set strap_offset_tm2 12.6
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# Scan
set scan_flop sg13g2_sdfrbp_1
set scan_chain_limit 1000
set synchronizer_first_stage {*_reset.stage_1$*}

# The scan_en tree keeps to the library's fanout limit of 8. Its leaves drive SCE pins nearby,
# and each level above spans about three times the distance of the one below, so the buffers
# grow with the level.
set scan_enable_fanout 8
set scan_enable_port_buffer sg13g2_buf_16
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Placement
# Each channel's logic is held in its own column by a region, with room between the regions
# for the repair buffers and the shared logic.
set channel_pattern {^g_channel\[([0-9]+)\]\.u_channel\.}
set region_gap 20.0
set band_strip_height 48.0
set band_strip_density 55
set place_density 0.70
set place_seed 1

# Repair aims past zero slack, to leave room for the skew of the clock tree and the derate
# on its branches that two registers don't share.
set setup_margin 0.25

# Clock tree
# core_clk runs from the corner to the die centre over a trunk of strong buffers about 900 um
# apart, then over four levels of an H-tree to 16 taps, each at the centre of the sinks that it
# serves. The trunk and the H-tree route on Metal4 and Metal5 at double width and spacing. The
# tree builder groups at most 8 sinks under a leaf buffer below the taps, because the
# library's fanout limit of 8 holds on clock nets too.
# On that wire a trunk stage of 590 um took 0.13 ns in its buffer and 0.02 ns in its wire, so
# two stages in place of three took 0.1 ns off every sink (runs p3 and p6).
set trunk_buffer sg13g2_buf_16
set trunk_stage_length 900.0
set trunk_port_offset 6.0
set branch_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set h_tree_levels 4
set trunk_layers Metal4-Metal5
set trunk_rule_layers Metal4:Metal5
set clock_leaf_fanout 8
set clock_max_skew 0.3
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Each SRAM has a root buffer in the bank channel, one buffer for A_CLK beside the pin, and
# leaf buffers of 8 capture flops. The capture leaves are then delayed until A_CLK leads them
# by about 0.2 ns, which the read path needs and the hold of the SRAM inputs welcomes.
set sram_root_buffer sg13g2_buf_8
set sram_macro_buffer sg13g2_buf_4
set sram_leaf_buffer sg13g2_buf_4
set sram_root_offset 24.0
set sram_pin_offset 14.0
set sram_clock_lead 0.2
set sram_lead_tolerance 0.05
set sram_delay_buffer sg13g2_buf_2

# The leaves below the taps come out at different depths, so a tap that is earlier than the
# latest by a step or more gets a buffer in front of it, round by round. With a step of 0.06 ns
# taps passed the latest by up to 0.07 ns once a buffer was added, and the routed tree left
# setup at the slow corner 21 ps in hand; with 0.11 ns it left 0.18 ns (runs trial1, trial4).
set balance_rounds 6
set tap_balance_step 0.11
set tap_delay_buffer sg13g2_buf_4

# Repair behind the tree
# Hold is repaired at the fast and the slow corner alike, with a margin for the SRAM inputs,
# whose hold time is long.
set cts_setup_margin 0.1
set hold_margin 0.1

# Routing
# Global routing keeps 15 to 20 % of each layer's tracks in hand for the detailed router, less
# on the upright layers, and more on Metal1, where the cell pins sit. With 30 % the frozen
# netlist left one or two gcell edges over capacity in every placement tried, each with free
# tracks, and with 15 % on the upright layers one edge at the top left corner of the logic
# still was, so the detailed router is allowed to take such an overflow.
set layer_adjustments {Metal1 0.5 Metal2 0.15 Metal3 0.2 Metal4 0.15 Metal5 0.2}
set route_congestion_rounds 100
# Detailed routing starts only from a global route with at most a track or two of overflow
# against the adjusted capacity, which leaves free tracks for the detailed router.
set route_overflow_limit 2
set global_route_options {}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The routed design is repaired to small margins only, because each round reroutes the
# nets that it touches.
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Closure
# Against the sign-off parasitics, setup keeps 0.3 ns in hand, since routing the design again
# moved the slack of single paths in the halfband filters by up to 0.2 ns.
set closure_setup_margin 0.3
set closure_hold_margin 0.02
set closure_sizing_rounds 4
# Latest clock arrival at the slow corner with its 5 % derate, in ns, that the closure stage
# aims at before routing: 80 ps inside the specification's insertion limit of 2.7 ns, since
# routing the touched clock nets again added 0.02 to 0.03 ns (runs full6, trial3).
set closure_insertion_aim 2.62
# Skew from the earliest flop to the latest sink, with derates, that rebalancing may reach:
# 50 ps inside the specification's limit of 0.6 ns.
set closure_skew_aim 0.55
