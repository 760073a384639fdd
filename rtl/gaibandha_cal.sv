// Gaibandha-CAL top level

module gaibandha_cal #(
    parameter int NUM_CHANNELS = 3,
    parameter int SCAN_CHAINS = 16
) (
    input  logic                       core_clk,
    input  logic                       axil_clk,
    input  logic                       core_rst_n,
    input  logic                       axil_rst_n,

    // Modulators and PN test signal
    input  logic [60*NUM_CHANNELS-1:0] mod_sel,
    output logic [NUM_CHANNELS-1:0]    pn_out,

    // AXI4-Stream master
    output logic [63:0]                m_axis_tdata,
    output logic [7:0]                 m_axis_tkeep,
    output logic                       m_axis_tvalid,
    input  logic                       m_axis_tready,
    output logic                       m_axis_tlast,
    output logic [1:0]                 m_axis_tdest,

    // AXI4-Lite slave
    input  logic [11:0]                s_axil_awaddr,
    input  logic                       s_axil_awvalid,
    output logic                       s_axil_awready,
    input  logic [31:0]                s_axil_wdata,
    input  logic [3:0]                 s_axil_wstrb,
    input  logic                       s_axil_wvalid,
    output logic                       s_axil_wready,
    output logic [1:0]                 s_axil_bresp,
    output logic                       s_axil_bvalid,
    input  logic                       s_axil_bready,
    input  logic [11:0]                s_axil_araddr,
    input  logic                       s_axil_arvalid,
    output logic                       s_axil_arready,
    output logic [31:0]                s_axil_rdata,
    output logic [1:0]                 s_axil_rresp,
    output logic                       s_axil_rvalid,
    input  logic                       s_axil_rready,

    // Test
    input  logic                       scan_en,
    input  logic                       scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCAN_CHAINS-1:0]     scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [SCAN_CHAINS-1:0]     scan_out
);

    logic                       core_reset_n;
    logic                       axil_reset_n;

    // Register file side of the configuration
    logic                       capture_axil;
    logic [NUM_CHANNELS-1:0]    pn_enable_axil;
    logic                       adapt_elem_axil;
    logic                       adapt_lms_axil;
    logic                       adapt_comb_axil;
    logic [3:0]                 elem_shift_axil;
    logic [4:0]                 lms_shift_axil;
    logic [3:0]                 offset_shift_axil;
    logic [3:0]                 gain_shift_axil;
    logic [7:0]                 chirp_length_axil;
    logic [23*NUM_CHANNELS-1:0] pn_seed;
    logic [5:0]                 read_index;
    logic [32*NUM_CHANNELS-1:0] read_data;
    logic [31:0]                status_data;
    logic                       core_ready;

    // Core side of the configuration
    logic                       capture;
    logic [NUM_CHANNELS-1:0]    pn_enable;
    logic                       adapt_elem;
    logic                       adapt_lms;
    logic                       adapt_comb;
    logic [3:0]                 elem_shift;
    logic [4:0]                 lms_shift;
    logic [3:0]                 offset_shift;
    logic [3:0]                 gain_shift;
    logic [7:0]                 chirp_length;

    // Samples and chirp buffers
    logic [18*NUM_CHANNELS-1:0] sample;
    // Every channel strobes at the same edge, so only channel 0's strobe is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [NUM_CHANNELS-1:0]    sample_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                       write_enable;
    logic                       write_bank;
    logic [7:0]                 write_address;
    logic [7:0]                 seq;
    logic                       hand_over;
    logic                       hand_over_bank;
    logic [7:0]                 hand_over_length;
    logic                       readout_busy;
    logic [NUM_CHANNELS-1:0]    read_enable;
    logic                       read_bank;
    logic [7:0]                 read_address;
    logic [32*NUM_CHANNELS-1:0] buffer_data;

    // Scan chains through the channels
    // A hardened channel brings chains of its own, which take the first scan ports.
    localparam int CHANNEL_CHAINS = 4;
    logic [CHANNEL_CHAINS*NUM_CHANNELS-1:0] channel_scan_out;

    // Resets
    reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_pin_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_n    (core_reset_n)
    );

    reset_sync u_axil_reset (
        .clk      (axil_clk),
        .rst_pin_n(axil_rst_n),
        .scan_mode(scan_mode),
        .rst_n    (axil_reset_n)
    );

    // Register file
    axil_regs #(.NUM_CHANNELS(NUM_CHANNELS)) u_axil_regs (
        .clk           (axil_clk),
        .rst_n         (axil_reset_n),
        .scan_en       (scan_en),
        .s_axil_awaddr (s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata  (s_axil_wdata),
        .s_axil_wstrb  (s_axil_wstrb),
        .s_axil_wvalid (s_axil_wvalid),
        .s_axil_wready (s_axil_wready),
        .s_axil_bresp  (s_axil_bresp),
        .s_axil_bvalid (s_axil_bvalid),
        .s_axil_bready (s_axil_bready),
        .s_axil_araddr (s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata  (s_axil_rdata),
        .s_axil_rresp  (s_axil_rresp),
        .s_axil_rvalid (s_axil_rvalid),
        .s_axil_rready (s_axil_rready),
        .capture       (capture_axil),
        .pn_enable     (pn_enable_axil),
        .adapt_elem    (adapt_elem_axil),
        .adapt_lms     (adapt_lms_axil),
        .adapt_comb    (adapt_comb_axil),
        .elem_shift    (elem_shift_axil),
        .lms_shift     (lms_shift_axil),
        .offset_shift  (offset_shift_axil),
        .gain_shift    (gain_shift_axil),
        .chirp_length  (chirp_length_axil),
        .pn_seed       (pn_seed),
        .read_index    (read_index),
        .read_data     (read_data),
        .status_data   (status_data),
        .core_ready    (core_ready)
    );

    core_config #(.NUM_CHANNELS(NUM_CHANNELS)) u_core_config (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .capture_in     (capture_axil),
        .pn_enable_in   (pn_enable_axil),
        .adapt_elem_in  (adapt_elem_axil),
        .adapt_lms_in   (adapt_lms_axil),
        .adapt_comb_in  (adapt_comb_axil),
        .elem_shift_in  (elem_shift_axil),
        .lms_shift_in   (lms_shift_axil),
        .offset_shift_in(offset_shift_axil),
        .gain_shift_in  (gain_shift_axil),
        .chirp_length_in(chirp_length_axil),
        .capture        (capture),
        .pn_enable      (pn_enable),
        .adapt_elem     (adapt_elem),
        .adapt_lms      (adapt_lms),
        .adapt_comb     (adapt_comb),
        .elem_shift     (elem_shift),
        .lms_shift      (lms_shift),
        .offset_shift   (offset_shift),
        .gain_shift     (gain_shift),
        .chirp_length   (chirp_length),
        .core_ready     (core_ready)
    );

    // Channels
    for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
        cal_channel u_channel (
            .clk         (core_clk),
            .rst_n       (core_reset_n),
            .scan_en     (scan_en),
            .scan_in     (scan_in[CHANNEL_CHAINS*channel +: CHANNEL_CHAINS]),
            .scan_out    (channel_scan_out[CHANNEL_CHAINS*channel +: CHANNEL_CHAINS]),
            .mod_sel     (mod_sel[60*channel +: 60]),
            .adapt_elem  (adapt_elem),
            .adapt_lms   (adapt_lms),
            .adapt_comb  (adapt_comb),
            .elem_shift  (elem_shift),
            .lms_shift   (lms_shift),
            .offset_shift(offset_shift),
            .gain_shift  (gain_shift),
            .pn_enable   (pn_enable[channel]),
            .pn_seed     (pn_seed[23*channel +: 23]),
            .read_index  (read_index),
            .pn_out      (pn_out[channel]),
            .sample      (sample[18*channel +: 18]),
            .sample_valid(sample_valid[channel]),
            .read_data   (read_data[32*channel +: 32])
        );

        chirp_buffer u_chirp_buffer (
            .clk          (core_clk),
            .rst_n        (core_reset_n),
            .scan_en      (scan_en),
            .write_enable (write_enable),
            .write_bank   (write_bank),
            .write_address(write_address),
            .sample       (sample[18*channel +: 18]),
            .seq          (seq),
            .read_enable  (read_enable[channel]),
            .read_bank    (read_bank),
            .read_address (read_address),
            .read_data    (buffer_data[32*channel +: 32])
        );
    end

    // Chirp control and readout
    chirp_control u_chirp_control (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .sample_valid    (sample_valid[0]),
        .capture         (capture),
        .chirp_length    (chirp_length),
        .readout_busy    (readout_busy),
        .write_enable    (write_enable),
        .write_bank      (write_bank),
        .write_address   (write_address),
        .seq             (seq),
        .hand_over       (hand_over),
        .hand_over_bank  (hand_over_bank),
        .hand_over_length(hand_over_length),
        .read_index      (read_index),
        .status_data     (status_data)
    );

    stream_readout #(.NUM_CHANNELS(NUM_CHANNELS)) u_stream_readout (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .hand_over       (hand_over),
        .hand_over_bank  (hand_over_bank),
        .hand_over_length(hand_over_length),
        .busy            (readout_busy),
        .read_enable     (read_enable),
        .read_bank       (read_bank),
        .read_address    (read_address),
        .read_data       (buffer_data),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tdest    (m_axis_tdest)
    );

    // The remaining chains are stitched in the layout
    assign scan_out = SCAN_CHAINS'(channel_scan_out);

endmodule
