// Top of the property check that mutant 13 changes no port of the readout's unit

module readout_pair_formal (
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

    logic [2:0] ticks = '0;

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

    // The synchronizers pass the pin on in two edges, so both copies are in reset from the
    // second edge to the end of the window.
    always_comb begin
        assert (ticks <= 3'd4);
        if (ticks >= 3'd1 && ticks != 3'd4) begin
            assert (!u_design.u_core_reset.stage_1);
            assert (!u_mutant.u_core_reset.stage_1);
        end
        if (ticks >= 3'd2 && ticks != 3'd4) begin
            assert (!u_design.rst_n);
            assert (!u_mutant.rst_n);
        end
    end

    if (1) begin : g_array
        logic [31:0] word;

        assign word = sram_word;
    end

    // Design and mutant
    // Both copies get the same word at a read of the same macro, since both have written the
    // same words and read only words written since the reset. The macros' output registers
    // power up apart.
    logic [63:0] design_tdata;
    logic [7:0]  design_tkeep;
    logic        design_tvalid;
    logic        design_tlast;
    logic [1:0]  design_tdest;
    logic [2:0]  design_read_enable;
    logic [31:0] design_status;
    logic [63:0] mutant_tdata;
    logic [7:0]  mutant_tkeep;
    logic        mutant_tvalid;
    logic        mutant_tlast;
    logic [1:0]  mutant_tdest;
    logic [2:0]  mutant_read_enable;
    logic [31:0] mutant_status;

    readout_behind_sync u_design (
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
        .m_axis_tdata  (design_tdata),
        .m_axis_tkeep  (design_tkeep),
        .m_axis_tvalid (design_tvalid),
        .m_axis_tlast  (design_tlast),
        .m_axis_tdest  (design_tdest),
        .read_enable   (design_read_enable),
        .status_data   (design_status)
    );

    readout_behind_sync_mutant u_mutant (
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
        .m_axis_tdata  (mutant_tdata),
        .m_axis_tkeep  (mutant_tkeep),
        .m_axis_tvalid (mutant_tvalid),
        .m_axis_tlast  (mutant_tlast),
        .m_axis_tdest  (mutant_tdest),
        .read_enable   (mutant_read_enable),
        .status_data   (mutant_status)
    );

    // Ports
    always_comb begin
        if (ticks == 3'd4) begin
            assert (design_tdata == mutant_tdata);
            assert (design_tkeep == mutant_tkeep);
            assert (design_tvalid == mutant_tvalid);
            assert (design_tlast == mutant_tlast);
            assert (design_tdest == mutant_tdest);
            assert (design_read_enable == mutant_read_enable);
            assert (design_status == mutant_status);
        end
    end

    // Invariants
    // Each is proved with the check and makes it provable by induction over a few steps. They
    // are left out (INVARIANTS not defined) where the check alone must find a fault. Every
    // register is equal in both copies, but the macros' output registers and the read captures,
    // which are equal and hold 0 in bit 31 where a read of channel 1 has reached them. No write
    // meets such a read at its macro, since the bank filled is never the bank read.
`ifdef INVARIANTS
    always_comb begin
        if (ticks == 3'd4) begin
            assert (u_design.u_core_reset.stage_1 == u_mutant.u_core_reset.stage_1);
            assert (u_design.u_core_reset.stage_2 == u_mutant.u_core_reset.stage_2);

            assert (u_design.u_chirp_control.filling == u_mutant.u_chirp_control.filling);
            assert (u_design.u_chirp_control.fill_bank == u_mutant.u_chirp_control.fill_bank);
            assert (u_design.u_chirp_control.next_address == u_mutant.u_chirp_control.next_address);
            assert (u_design.u_chirp_control.length_latched == u_mutant.u_chirp_control.length_latched);
            assert (u_design.u_chirp_control.seq == u_mutant.u_chirp_control.seq);
            assert (u_design.u_chirp_control.drops == u_mutant.u_chirp_control.drops);
            assert (u_design.u_chirp_control.chirps == u_mutant.u_chirp_control.chirps);
            assert (u_design.u_chirp_control.status_data == u_mutant.u_chirp_control.status_data);

            assert (u_design.u_chirp_buffer.bank_enable == u_mutant.u_chirp_buffer.bank_enable);
            assert (u_design.u_chirp_buffer.bank_write == u_mutant.u_chirp_buffer.bank_write);
            assert (u_design.u_chirp_buffer.bank_address[0] == u_mutant.u_chirp_buffer.bank_address[0]);
            assert (u_design.u_chirp_buffer.bank_address[1] == u_mutant.u_chirp_buffer.bank_address[1]);
            assert (u_design.u_chirp_buffer.write_word == u_mutant.u_chirp_buffer.write_word);
            assert (u_design.u_chirp_buffer.select_sram == u_mutant.u_chirp_buffer.select_sram);
            assert (u_design.u_chirp_buffer.select_dout == u_mutant.u_chirp_buffer.select_dout);
            assert (u_design.u_chirp_buffer.select_capture == u_mutant.u_chirp_buffer.select_capture);

            assert (u_design.u_stream_readout.busy == u_mutant.u_stream_readout.busy);
            assert (u_design.u_stream_readout.read_bank == u_mutant.u_stream_readout.read_bank);
            assert (u_design.u_stream_readout.length == u_mutant.u_stream_readout.length);
            assert (u_design.u_stream_readout.read_address == u_mutant.u_stream_readout.read_address);
            assert (u_design.u_stream_readout.channel == u_mutant.u_stream_readout.channel);
            assert (u_design.u_stream_readout.tag[1] == u_mutant.u_stream_readout.tag[1]);
            assert (u_design.u_stream_readout.tag[2] == u_mutant.u_stream_readout.tag[2]);
            assert (u_design.u_stream_readout.tag[3] == u_mutant.u_stream_readout.tag[3]);
            assert (u_design.u_stream_readout.low_word == u_mutant.u_stream_readout.low_word);
            assert (u_design.u_stream_readout.m_axis_tvalid == u_mutant.u_stream_readout.m_axis_tvalid);
            assert (u_design.u_stream_readout.fifo_count == u_mutant.u_stream_readout.fifo_count);
            assert (u_design.u_stream_readout.fifo_read == u_mutant.u_stream_readout.fifo_read);
            assert (u_design.u_stream_readout.fifo_write == u_mutant.u_stream_readout.fifo_write);
            assert (u_design.u_stream_readout.fifo_entry[0] == u_mutant.u_stream_readout.fifo_entry[0]);
            assert (u_design.u_stream_readout.fifo_entry[1] == u_mutant.u_stream_readout.fifo_entry[1]);
            assert (u_design.u_stream_readout.fifo_entry[2] == u_mutant.u_stream_readout.fifo_entry[2]);
            assert (u_design.u_stream_readout.output_beat == u_mutant.u_stream_readout.output_beat);

            if (u_design.u_stream_readout.busy) begin
                assert (u_design.u_chirp_control.fill_bank != u_design.u_stream_readout.read_bank);
            end
        end
    end

    // Reads of channel 1 on their way through the macro and the capture
    logic [31:0] design_dout [2];
    logic [31:0] mutant_dout [2];
    logic [31:0] design_captured [2];
    logic [31:0] mutant_captured [2];
    logic        reading [1:3];
    logic        select_sram;
    logic        select_dout;
    logic        select_capture;

    assign design_dout[0] = u_design.u_chirp_buffer.g_bank[0].u_sram.u_macro.read_word;
    assign design_dout[1] = u_design.u_chirp_buffer.g_bank[1].u_sram.u_macro.read_word;
    assign mutant_dout[0] = u_mutant.u_chirp_buffer.g_bank[0].u_sram.u_macro.read_word;
    assign mutant_dout[1] = u_mutant.u_chirp_buffer.g_bank[1].u_sram.u_macro.read_word;
    assign design_captured = u_design.u_chirp_buffer.captured;
    assign mutant_captured = u_mutant.u_chirp_buffer.captured;
    assign select_sram = u_design.u_chirp_buffer.select_sram;
    assign select_dout = u_design.u_chirp_buffer.select_dout;
    assign select_capture = u_design.u_chirp_buffer.select_capture;

    for (genvar stage = 1; stage <= 3; stage++) begin : g_stage
        assign reading[stage] = u_design.u_stream_readout.tag[stage].valid
            && u_design.u_stream_readout.tag[stage].channel == 2'd1;
    end

    always_comb begin
        if (ticks == 3'd4 && reading[1]) begin
            assert (u_design.u_chirp_buffer.bank_enable[select_sram]);
            assert (!u_design.u_chirp_buffer.bank_write[select_sram]);
        end
        if (ticks == 3'd4 && reading[2]) begin
            assert (design_dout[select_dout] == mutant_dout[select_dout]);
            assert (!design_dout[select_dout][31]);
        end
        if (ticks == 3'd4 && reading[3]) begin
            assert (design_captured[select_capture] == mutant_captured[select_capture]);
            assert (!design_captured[select_capture][31]);
        end
    end
`endif

endmodule
