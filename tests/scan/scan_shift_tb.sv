// Scan shift through every chain of a stitched gaibandha_cal netlist
module scan_shift_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam int PORTS = `SCAN_PORTS;
    localparam realtime SHIFT_PERIOD = 40ns;
    localparam int FILLER_BITS = 16;
    localparam int INDEX_BITS = 6;
    localparam int PATTERN_BITS = 2 * FILLER_BITS + 4 + INDEX_BITS + 1;
    localparam int MAX_SHOWN = 4;

    logic clk = 1'b0;
    logic [PORTS-1:0] scan_in = '0;
    wire [PORTS-1:0] scan_out;

    gaibandha_cal dut (
        .core_clk      (clk),
        .axil_clk      (clk),
        .core_rst_n    (1'b1),
        .axil_rst_n    (1'b1),
        .mod_sel       ('0),
        .pn_out        (),
        .m_axis_tdata  (),
        .m_axis_tkeep  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .m_axis_tlast  (),
        .m_axis_tdest  (),
        .s_axil_awaddr ('0),
        .s_axil_awvalid(1'b0),
        .s_axil_awready(),
        .s_axil_wdata  ('0),
        .s_axil_wstrb  ('0),
        .s_axil_wvalid (1'b0),
        .s_axil_wready (),
        .s_axil_bresp  (),
        .s_axil_bvalid (),
        .s_axil_bready (1'b0),
        .s_axil_araddr ('0),
        .s_axil_arvalid(1'b0),
        .s_axil_arready(),
        .s_axil_rdata  (),
        .s_axil_rresp  (),
        .s_axil_rvalid (),
        .s_axil_rready (1'b0),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks run from one source, since no chain crosses between them
    always #(SHIFT_PERIOD / 2) clk = ~clk;

    int length [PORTS];
    int errors [PORTS];
    logic [PATTERN_BITS-1:0] pattern [PORTS];

    // 0011 repeated, a marker that the filler never holds, the chain number, then the filler again.
    // The chain number shows a link that runs into another chain of the same length.
    function automatic logic [PATTERN_BITS-1:0] pattern_of(input int chain);
        logic [FILLER_BITS-1:0] filler;
        for (int bit_index = 0; bit_index < FILLER_BITS; bit_index++)
            filler[FILLER_BITS - 1 - bit_index] = (bit_index % 4) >= 2;
        return {filler, 4'b1111, INDEX_BITS'(chain), 1'b0, filler};
    endfunction

    // Bit k of the stream, first bit first; unknown before and after the pattern
    function automatic logic stream_bit(input int chain, input int k);
        if (k < 0 || k >= PATTERN_BITS) return 1'bx;
        return pattern[chain][PATTERN_BITS - 1 - k];
    endfunction

    initial begin
        int longest;
        int failed;
        string word;

        longest = 0;
        for (int chain = 0; chain < PORTS; chain++) begin
            word = $sformatf("chain%0d=%%d", chain);
            if (!$value$plusargs(word, length[chain]) || length[chain] <= 0)
                $fatal(1, "scan_shift: no length for chain %0d", chain);
            longest = (length[chain] > longest) ? length[chain] : longest;
            pattern[chain] = pattern_of(chain);
            errors[chain] = 0;
        end

        // Bit k is driven before rising edge k + 1. A chain of L flops shows it after edge
        // k + L, and it is sampled at the falling edge that follows.
        for (int chain = 0; chain < PORTS; chain++)
            scan_in[chain] = stream_bit(chain, 0);
        for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < PORTS; chain++) begin
                int k;
                k = edge_count - length[chain];
                if (k >= 0 && k < PATTERN_BITS && scan_out[chain] !== stream_bit(chain, k)) begin
                    errors[chain]++;
                    if (errors[chain] <= MAX_SHOWN)
                        $display("scan_shift: chain %0d edge %0d: scan_out %b, expected bit %0d of the pattern, %b",
                                 chain, edge_count, scan_out[chain], k, stream_bit(chain, k));
                end
            end
            for (int chain = 0; chain < PORTS; chain++)
                scan_in[chain] = stream_bit(chain, edge_count);
        end

        failed = 0;
        for (int chain = 0; chain < PORTS; chain++) begin
            if (errors[chain] == 0) begin
                $display("scan_shift: chain %0d of %0d flops: pass", chain, length[chain]);
            end else begin
                $display("scan_shift: chain %0d of %0d flops: FAIL, %0d of %0d bits wrong", chain, length[chain],
                         errors[chain], PATTERN_BITS);
                failed++;
            end
        end
        if (failed == 0) begin
            $display("scan_shift: all %0d chains shift their pattern", PORTS);
        end else begin
            $error("scan_shift: %0d of %0d chains failed", failed, PORTS);
        end
        $finish;
    end

endmodule
