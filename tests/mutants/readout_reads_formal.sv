// Top of the property check on readout_reads

module readout_reads_formal (
    input  logic        clk,
    input  logic        rst_pin_n,
    input  logic        sample_valid,
    input  logic        capture,
    input  logic [7:0]  chirp_length,
    input  logic [17:0] sample,
    input  logic [31:0] channel_0_data,
    input  logic [31:0] channel_2_data,
    input  logic [5:0]  read_index,
    input  logic        m_axis_tready,
    input  logic [31:0] sram_word
);

    logic [2:0]  ticks = '0;
    logic [63:0] m_axis_tdata;
    logic [7:0]  m_axis_tkeep;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tdest;
    logic [2:0]  read_enable;
    logic [31:0] status_data;
    logic        unwritten_read;

    clock_steps u_clock_steps (
        .clk(clk)
    );

    // Reset of the pin
    // Held low for the first four core cycles and free afterwards, as in the equivalence jobs.
    always_ff @(posedge clk) begin
        if (ticks != 3'd4) begin
            ticks <= ticks + 3'd1;
        end
    end

    always_comb begin
        if (ticks != 3'd4) begin
            assume (!rst_pin_n);
        end
    end

    // The synchronizer passes the pin on in two edges, so the core is in reset from the
    // second edge to the end of the window.
    always_comb begin
        assert (ticks <= 3'd4);
        if (ticks >= 3'd1 && ticks != 3'd4) begin
            assert (!u_check.u_unit.u_core_reset.stage_1);
        end
        if (ticks >= 3'd2 && ticks != 3'd4) begin
            assert (!u_check.u_unit.rst_n);
        end
    end

    if (1) begin : g_array
        logic [31:0] word;

        assign word = sram_word;
    end

    readout_reads u_check (
        .clk           (clk),
        .rst_pin_n     (rst_pin_n),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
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
        .status_data   (status_data),
        .unwritten_read(unwritten_read)
    );

    always_comb begin
        if (ticks == 3'd4) begin
            assert (!unwritten_read);
        end
    end

    // Invariants
    // Each is proved with the check and makes it provable by induction over a few steps. They
    // are left out (INVARIANTS not defined) where the check alone must find a fault. A
    // filling chirp and a bank handed to the readout have their words written up to the next
    // address or the length, but for the last write, which reaches the macro an edge later.
    // A read waiting at the macro is of a written word.
`ifdef INVARIANTS
    logic       filling;
    logic       fill_bank;
    logic [8:0] next_address;
    logic       busy;
    logic       read_bank;
    logic [8:0] length;
    logic [8:0] read_address;
    logic [1:0] enable;
    logic [1:0] write;
    logic [8:0] address [2];
    logic [8:0] written [2];

    assign filling = u_check.u_unit.u_chirp_control.filling;
    assign fill_bank = u_check.u_unit.u_chirp_control.fill_bank;
    assign next_address = {1'b0, u_check.u_unit.u_chirp_control.next_address};
    assign busy = u_check.u_unit.u_stream_readout.busy;
    assign read_bank = u_check.u_unit.u_stream_readout.read_bank;
    assign length = {1'b0, u_check.u_unit.u_stream_readout.length};
    assign read_address = {1'b0, u_check.u_unit.u_stream_readout.read_address};
    assign enable = u_check.u_unit.u_chirp_buffer.bank_enable;
    assign write = u_check.u_unit.u_chirp_buffer.bank_write;
    assign address[0] = {1'b0, u_check.u_unit.u_chirp_buffer.bank_address[0]};
    assign address[1] = {1'b0, u_check.u_unit.u_chirp_buffer.bank_address[1]};
    assign written[0] = u_check.g_written[0].written;
    assign written[1] = u_check.g_written[1].written;

    always_comb begin
        if (ticks == 3'd4 && filling) begin
            assert (written[fill_bank] >= next_address
                    || (written[fill_bank] + 9'd1 == next_address && enable[fill_bank] && write[fill_bank]
                        && address[fill_bank] == written[fill_bank]));
        end
        if (ticks == 3'd4 && busy) begin
            assert (read_address <= length);
            assert (written[read_bank] > length
                    || (written[read_bank] == length && enable[read_bank] && write[read_bank]
                        && address[read_bank] == length));
        end
        for (int bank = 0; bank < 2; bank++) begin
            if (ticks == 3'd4 && enable[bank] && !write[bank]) begin
                assert (address[bank] < written[bank]);
            end
        end
    end
`endif

endmodule
