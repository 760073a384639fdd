// Four-channel derivative of Gaibandha-CAL
//
// The channels are hardened as the partition cal_channel, so this level holds
// no logic of its own. It fixes the channel count at four and the scan chain
// count at 18: four chains in each channel, one of the core_clk flops of the
// top level and one of its axil_clk flops.

module gaibandha_cal_x4 (
    input  logic          core_clk,
    input  logic          axil_clk,
    input  logic          core_rst_n,
    input  logic          axil_rst_n,

    // Modulators and PN test signal
    input  logic [239:0]  mod_sel,
    output logic [3:0]    pn_out,

    // AXI4-Stream master
    output logic [63:0]   m_axis_tdata,
    output logic [7:0]    m_axis_tkeep,
    output logic          m_axis_tvalid,
    input  logic          m_axis_tready,
    output logic          m_axis_tlast,
    output logic [1:0]    m_axis_tdest,

    // AXI4-Lite slave
    input  logic [11:0]   s_axil_awaddr,
    input  logic          s_axil_awvalid,
    output logic          s_axil_awready,
    input  logic [31:0]   s_axil_wdata,
    input  logic [3:0]    s_axil_wstrb,
    input  logic          s_axil_wvalid,
    output logic          s_axil_wready,
    output logic [1:0]    s_axil_bresp,
    output logic          s_axil_bvalid,
    input  logic          s_axil_bready,
    input  logic [11:0]   s_axil_araddr,
    input  logic          s_axil_arvalid,
    output logic          s_axil_arready,
    output logic [31:0]   s_axil_rdata,
    output logic [1:0]    s_axil_rresp,
    output logic          s_axil_rvalid,
    input  logic          s_axil_rready,

    // Test
    input  logic          scan_en,
    input  logic          scan_mode,
    input  logic [17:0]   scan_in,
    output logic [17:0]   scan_out
);

    gaibandha_cal #(
        .NUM_CHANNELS(4),
        .SCAN_CHAINS (18)
    ) u_core (
        .core_clk      (core_clk),
        .axil_clk      (axil_clk),
        .core_rst_n    (core_rst_n),
        .axil_rst_n    (axil_rst_n),
        .mod_sel       (mod_sel),
        .pn_out        (pn_out),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdest  (m_axis_tdest),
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
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

endmodule
