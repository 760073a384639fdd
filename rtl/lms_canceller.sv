// PN leakage canceller, 16-tap sign-sign LMS on the CIC output
//
// The filter correlates each CIC sample with the 16 PN bits in its window
// and subtracts the rounded estimate, over four register stages (L1 to L4).
// Every tap then moves by one power-of-two step in the direction of the
// residual sign times its PN bit, at the edge after L4, so a sample updates
// the taps with its own error 5 edges after it enters L1. The sign register
// is kept in four copies, each placed with its four taps.

module lms_canceller (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         adapt,
    input  logic [4:0]   shift,
    input  logic [13:0]  d,
    input  logic [15:0]  pn_window,
    input  logic         pn_window_active,
    output logic [13:0]  residual,
    output logic [383:0] taps
);

    localparam int TAPS = 16;
    localparam int GROUPS = 4;

    logic signed [23:0] weight [TAPS];

    for (genvar k = 0; k < TAPS; k++) begin : g_weight_view
        assign weight[k] = taps[24 * k +: 24];
    end

    // L1 input capture
    logic signed [13:0] l1_data;
    logic [15:0]        l1_pn;
    logic               l1_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_data <= '0;
            l1_pn <= '0;
            l1_active <= 1'b0;
        end else begin
            l1_data <= d;
            l1_pn <= pn_window;
            l1_active <= pn_window_active;
        end
    end

    // L2 partial sums
    // A PN bit of 0 stands for -1. The tap is inverted and the missing +1
    // of each negation is added once per group as a small count.
    logic signed [26:0] partial_next [GROUPS];

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            logic [2:0] negations;

            negations = '0;
            partial_next[g] = '0;
            for (int j = 0; j < 4; j++) begin
                partial_next[g] = partial_next[g] + 27'(signed'(weight[4 * g + j] ^ {24{~l1_pn[4 * g + j]}}));
                negations = negations + 3'(~l1_pn[4 * g + j]);
            end
            partial_next[g] = partial_next[g] + 27'(negations);
        end
    end

    logic signed [26:0] l2_partial [GROUPS];
    logic signed [13:0] l2_data;
    logic [15:0]        l2_pn;
    logic               l2_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int g = 0; g < GROUPS; g++) begin
                l2_partial[g] <= '0;
            end
            l2_data <= '0;
            l2_pn <= '0;
            l2_active <= 1'b0;
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                l2_partial[g] <= partial_next[g];
            end
            l2_data <= l1_data;
            l2_pn <= l1_pn;
            l2_active <= l1_active;
        end
    end

    // L3 filter output
    logic signed [28:0] l3_sum;
    logic signed [13:0] l3_data;
    logic [15:0]        l3_pn;
    logic               l3_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l3_sum <= '0;
            l3_data <= '0;
            l3_pn <= '0;
            l3_active <= 1'b0;
        end else begin
            l3_sum <= 29'(l2_partial[0]) + 29'(l2_partial[1]) + 29'(l2_partial[2]) + 29'(l2_partial[3]);
            l3_data <= l2_data;
            l3_pn <= l2_pn;
            l3_active <= l2_active;
        end
    end

    // L4 residual, sign and update flag
    logic signed [20:0] estimate;
    logic signed [21:0] difference;
    logic signed [13:0] residual_next;

    assign estimate = 21'((l3_sum + 29'sd128) >>> 8);
    assign difference = 22'(l3_data) - 22'(estimate);

    always_comb begin
        if (!l3_active) begin
            residual_next = l3_data;
        end else if (difference > 22'sd8191) begin
            residual_next = 14'sd8191;
        end else if (difference < -22'sd8192) begin
            residual_next = -14'sd8192;
        end else begin
            residual_next = difference[13:0];
        end
    end

    (* keep *) logic sign_copy_0;
    (* keep *) logic sign_copy_1;
    (* keep *) logic sign_copy_2;
    (* keep *) logic sign_copy_3;
    logic [15:0] l4_pn;
    logic        l4_update;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual <= '0;
            sign_copy_0 <= 1'b0;
            sign_copy_1 <= 1'b0;
            sign_copy_2 <= 1'b0;
            sign_copy_3 <= 1'b0;
            l4_pn <= '0;
            l4_update <= 1'b0;
        end else begin
            residual <= residual_next;
            sign_copy_0 <= residual_next[13];
            sign_copy_1 <= residual_next[13];
            sign_copy_2 <= residual_next[13];
            sign_copy_3 <= residual_next[13];
            l4_pn <= l3_pn;
            l4_update <= l3_active & adapt;
        end
    end

    // Step, 2^(23 - min(shift, 23)), shared by all taps
    logic [24:0] step;

    assign step = (shift > 5'd23) ? 25'd1 : 25'd1 << (5'd23 - shift);

    // Tap update
    logic [3:0] sign_copy;

    assign sign_copy = {sign_copy_3, sign_copy_2, sign_copy_1, sign_copy_0};

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
        logic               down;
        logic signed [24:0] moved;
        logic signed [23:0] weight_next;

        // s * P is negative when exactly one of them is -1
        assign down = sign_copy[k / 4] ^ ~l4_pn[k];
        assign moved = 25'(weight[k]) + (step ^ {25{down}}) + 25'(down);

        always_comb begin
            if (moved[24] == moved[23]) begin
                weight_next = moved[23:0];
            end else if (moved[24]) begin
                weight_next = -24'sd8388608;
            end else begin
                weight_next = 24'sd8388607;
            end
        end

        gated_register #(
            .WIDTH(24)
        ) u_tap (
            .clk    (clk),
            .rst_n  (rst_n),
            .scan_en(scan_en),
            .enable (l4_update),
            .d      (weight_next),
            .q      (taps[24 * k +: 24])
        );
    end

    // Tap update checks
    // A tap may change only at the update edge of a sample that entered L1
    // active 4 edges earlier, with adapt in effect at its L4 edge, and then
    // only by one step in the direction s * P or onto a saturation value.
    // The checks stay off while rst_n is unknown, and arm one edge after a
    // reset is first seen low, so that their first $past values already hold
    // the cleared taps even where only one edge sees that reset. A scan shift
    // loads every register, and after scan_en falls the pipeline still holds
    // shifted contents, so the checks are off from the first edge with scan_en
    // high until the next reset clears the taps and the pipeline.
    function automatic logic signed [24:0] signed_step(logic [4:0] shift_value, logic down);
        logic signed [24:0] magnitude;

        magnitude = 25'sd1 <<< (5'd23 - ((shift_value > 5'd23) ? 5'd23 : shift_value));
        return down ? -magnitude : magnitude;
    endfunction

    logic reset_seen = 1'b0;
    logic checks_armed = 1'b0;

    logic shifted = 1'b0;

    always_ff @(posedge clk) begin
        if (rst_n == 1'b0) begin
            reset_seen <= 1'b1;
        end
        checks_armed <= reset_seen;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted <= 1'b0;
        end else if (scan_en !== 1'b0) begin
            shifted <= 1'b1;
        end
    end

    for (genvar k = 0; k < TAPS; k++) begin : g_tap_check
        tap_update_timing : assert property (
            @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed || scan_en !== 1'b0 || shifted)
            weight[k] == $past(weight[k]) || ($past(l1_active, 4) && $past(adapt, 2))
        );

        tap_update_size : assert property (
            @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed || scan_en !== 1'b0 || shifted)
            weight[k] == $past(weight[k])
            || 25'(weight[k]) - 25'($past(weight[k])) == signed_step($past(shift), $past(residual[13]) ^ ~$past(l1_pn[k], 4))
            || (weight[k] == 24'sd8388607 && !($past(residual[13]) ^ ~$past(l1_pn[k], 4)))
            || (weight[k] == -24'sd8388608 && ($past(residual[13]) ^ ~$past(l1_pn[k], 4)))
        );
    end

endmodule
