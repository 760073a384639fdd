# Layout settings of gaibandha_cal, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set rc_script $platform_dir/setRC.tcl
set site CoreSite

# Floorplan
# The core holds the synthesized cells, each flop already counted as the scan flop that
# replaces it, and the SRAMs at 63 %, as a rectangle 1.25 times as wide as it is high. The die leaves a margin for the pins of whole sites and rows.
set core_utilization 0.63
set core_aspect 1.25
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

# Placement
# Each channel's logic is held in its own column by a region, with room between the regions
# for the repair buffers and the shared logic.
set channel_pattern {^g_channel\[([0-9]+)\]\.u_channel\.}
set region_gap 20.0
set place_density 0.72
set place_seed 1

# Repair aims past zero slack, to leave room for the skew of the clock tree and the derate
# on its branches that two registers don't share.
set setup_margin 0.25
