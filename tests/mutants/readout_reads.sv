// The readout's unit with a check on every SRAM read of channel 1

module readout_reads (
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
    output logic [31:0] status_data,
    output logic        unwritten_read
);

    readout_behind_sync u_unit (
        .clk           (clk),
        .rst_pin_n     (rst_pin_n),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .sample_valid  (sample_valid),
        .capture       (capture),
        .chirp_length  (chirp_length),
        .sample        (sample),
        .channel_0_data(channel_0_data),
        .channel_2_data(channel_2_data),
        .read_index    (read_index),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdest  (m_axis_tdest),
        .read_enable   (read_enable),
        .status_data   (status_data)
    );

    // Words written per bank
    // A chirp writes its bank from address 0 up, one address a write, so the words written since
    // the reset are taken as the run from 0 that the writes have filled without a gap. A write
    // beyond that run is not counted, which can only make the check stricter. The macro's pins
    // are read in place and not through wires of this module, so that the registers behind them
    // keep their own names for the equivalence tool.
    // The golden copy (CLAIM defined) states that no read from the reset on finds an unwritten
    // word. The check's register has no reset, so that a read at the edge that starts a reset is
    // seen too.
`ifdef CLAIM
    assign unwritten_read = 1'b0;
`else
    logic [1:0] reading_unwritten;

    for (genvar bank = 0; bank < 2; bank++) begin : g_written
        logic [8:0] written;

        always_ff @(posedge clk or negedge u_unit.rst_n) begin
            if (!u_unit.rst_n) begin
                written <= '0;
            end else if (u_unit.u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_MEN
                         & u_unit.u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_WEN
                         & ({1'b0, u_unit.u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_ADDR} == written)) begin
                written <= written + 9'd1;
            end
        end

        assign reading_unwritten[bank] = u_unit.u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_MEN
            & u_unit.u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_REN
            & ~u_unit.u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_WEN
            & ({1'b0, u_unit.u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_ADDR} >= written);
    end

    always_ff @(posedge clk) begin
        unwritten_read <= |reading_unwritten;
    end
`endif

endmodule
