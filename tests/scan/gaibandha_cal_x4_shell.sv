// gaibandha_cal_x4 under the name that the scan shift testbench instantiates
module gaibandha_cal (
    input  logic          core_clk,
    input  logic          axil_clk,
    input  logic          core_rst_n,
    input  logic          axil_rst_n,
    input  logic [239:0]  mod_sel,
    output logic [3:0]    pn_out,
    output logic [63:0]   m_axis_tdata,
    output logic [7:0]    m_axis_tkeep,
    output logic          m_axis_tvalid,
    input  logic          m_axis_tready,
    output logic          m_axis_tlast,
    output logic [1:0]    m_axis_tdest,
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
    input  logic          scan_en,
    input  logic          scan_mode,
    input  logic [17:0]   scan_in,
    output logic [17:0]   scan_out
);

    gaibandha_cal_x4 u_top (.*);

endmodule
