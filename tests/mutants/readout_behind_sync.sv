// Chirp control, the chirp buffer of channel 1 and the readout of three channels, behind the
// core reset synchronizer

module readout_behind_sync (
    input  logic        clk,
    input  logic        rst_pin_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        sample_valid,
    input  logic        capture,
    input  logic [7:0]  chirp_length,
    input  logic [17:0] sample,
    input  logic [31:0] channel_0_data,
    input  logic [31:0] channel_2_data,
    input  logic [5:0]  read_index,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic [7:0]  m_axis_tkeep,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic [1:0]  m_axis_tdest,
    output logic [2:0]  read_enable,
    output logic [31:0] status_data
);

    logic        rst_n;
    logic        write_enable;
    logic        write_bank;
    logic [7:0]  write_address;
    logic [7:0]  seq;
    logic        hand_over;
    logic        hand_over_bank;
    logic [7:0]  hand_over_length;
    logic        readout_busy;
    logic        read_bank;
    logic [7:0]  read_address;
    logic [31:0] channel_1_data;

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_pin_n(rst_pin_n),
        .scan_mode(scan_mode),
        .rst_n    (rst_n)
    );

    chirp_control u_chirp_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .sample_valid    (sample_valid),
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

    chirp_buffer u_chirp_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (write_enable),
        .write_bank   (write_bank),
        .write_address(write_address),
        .sample       (sample),
        .seq          (seq),
        .read_enable  (read_enable[1]),
        .read_bank    (read_bank),
        .read_address (read_address),
        .read_data    (channel_1_data)
    );

    stream_readout #(.NUM_CHANNELS(3)) u_stream_readout (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .hand_over       (hand_over),
        .hand_over_bank  (hand_over_bank),
        .hand_over_length(hand_over_length),
        .busy            (readout_busy),
        .read_enable     (read_enable),
        .read_bank       (read_bank),
        .read_address    (read_address),
        .read_data       ({channel_2_data, channel_1_data, channel_0_data}),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tdest    (m_axis_tdest)
    );

endmodule
