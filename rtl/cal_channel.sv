// One receive channel, from the select bits to the 18-bit output samples
//
// The select bits are decoded and corrected for the DAC element errors, B is
// matched to A, and the CIC brings the four samples of a cycle down to one.
// The canceller removes the PN leakage from that sample, and three halfbands
// decimate it by 8. Every estimate of the channel is readable through one
// registered read mux.

module cal_channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,
    input  logic [59:0] mod_sel,
    input  logic        adapt_elem,
    input  logic        adapt_lms,
    input  logic        adapt_comb,
    input  logic [3:0]  elem_shift,
    input  logic [4:0]  lms_shift,
    input  logic [3:0]  offset_shift,
    input  logic [3:0]  gain_shift,
    input  logic        pn_enable,
    input  logic [22:0] pn_seed,
    input  logic [5:0]  read_index,
    output logic        pn_out,
    output logic [17:0] sample,
    output logic        sample_valid,
    output logic [31:0] read_data
);

    // Capture and decode
    logic [59:0] sel;
    logic [19:0] code;

    select_capture u_select_capture (
        .clk    (clk),
        .rst_n  (rst_n),
        .mod_sel(mod_sel),
        .sel    (sel),
        .code   (code)
    );

    // Element correction
    logic [55:0]  corrected;
    logic [719:0] estimates;

    element_correlator u_element_correlator (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .adapt    (adapt_elem),
        .shift    (elem_shift),
        .sel      (sel),
        .code     (code),
        .x        (corrected),
        .estimates(estimates)
    );

    // Offset and gain match
    logic [55:0] matched;
    logic [23:0] offset;
    logic [23:0] gain;

    interleave_combiner u_interleave_combiner (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .adapt       (adapt_comb),
        .offset_shift(offset_shift),
        .gain_shift  (gain_shift),
        .x           (corrected),
        .y           (matched),
        .offset      (offset),
        .gain        (gain)
    );

    // CIC
    logic [13:0] cic_sample;

    cic_decimator u_cic_decimator (
        .clk  (clk),
        .rst_n(rst_n),
        .y    (matched),
        .d    (cic_sample)
    );

    // PN source
    logic [15:0] pn_window;
    logic        pn_window_active;

    pn_generator u_pn_generator (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (pn_enable),
        .seed         (pn_seed),
        .pn           (pn_out),
        .window       (pn_window),
        .window_active(pn_window_active)
    );

    // PN cancellation
    logic [13:0]  residual;
    logic [383:0] taps;

    lms_canceller u_lms_canceller (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .adapt           (adapt_lms),
        .shift           (lms_shift),
        .d               (cic_sample),
        .pn_window       (pn_window),
        .pn_window_active(pn_window_active),
        .residual        (residual),
        .taps            (taps)
    );

    // Residual strobe
    // The canceller's output register holds r(0) from edge 4 on, and the
    // first halfband counts its even samples from there. The count stops at
    // 5 after edge 4. A shift register of ones would equal the low code bits
    // of the decode stages, and synthesis would merge them across units.
    logic [2:0] residual_count;
    logic       residual_valid;

    assign residual_valid = residual_count == 3'd5;

    gated_register #(
        .WIDTH(3)
    ) u_residual_count (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (!residual_valid),
        .d      (residual_count + 3'd1),
        .q      (residual_count)
    );

    // Halfbands
    logic        h1_valid;
    logic [15:0] h1_data;
    logic        h2_valid;
    logic [16:0] h2_data;

    halfband_decimator #(
        .IN_WIDTH    (14),
        .OUT_WIDTH   (16),
        .ROUND_SHIFT (7),
        .INPUT_PERIOD(1)
    ) u_halfband_1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (residual_valid),
        .in_data  (residual),
        .out_valid(h1_valid),
        .out_data (h1_data)
    );

    halfband_decimator #(
        .IN_WIDTH    (16),
        .OUT_WIDTH   (17),
        .ROUND_SHIFT (8),
        .INPUT_PERIOD(2)
    ) u_halfband_2 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (h1_valid),
        .in_data  (h1_data),
        .out_valid(h2_valid),
        .out_data (h2_data)
    );

    halfband_decimator #(
        .IN_WIDTH    (17),
        .OUT_WIDTH   (18),
        .ROUND_SHIFT (8),
        .INPUT_PERIOD(4)
    ) u_halfband_3 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (h2_valid),
        .in_data  (h2_data),
        .out_valid(sample_valid),
        .out_data (sample)
    );

    // Estimate read mux
    // Taps at 0, est_a at 16, est_b at 32, offset at 48 and gain at 49.
    logic [3:0]  read_low;
    logic [23:0] read_value;

    assign read_low = read_index[3:0];

    always_comb begin
        read_value = '0;
        case (read_index[5:4])
            2'd0: begin
                read_value = taps[24 * read_low +: 24];
            end
            2'd1: begin
                if (read_low != 4'd15) begin
                    read_value = estimates[24 * read_low +: 24];
                end
            end
            2'd2: begin
                if (read_low != 4'd15) begin
                    read_value = estimates[24 * (read_low + 5'd15) +: 24];
                end
            end
            default: begin
                if (read_low == 4'd0) begin
                    read_value = offset;
                end else if (read_low == 4'd1) begin
                    read_value = gain;
                end
            end
        endcase
    end

    // The register is read from the axil_clk domain, so it is cleared
    // through D and changes only on a core edge. The sign extension is
    // wired from its top bit.
    logic [23:0] read_register;

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_register <= '0;
        end else begin
            read_register <= read_value;
        end
    end
    /* verilator lint_on SYNCASYNCNET */

    assign read_data = {{8{read_register[23]}}, read_register};

    // Scan chains of the hardened channel are stitched in its layout
    assign scan_out = '0;

endmodule
