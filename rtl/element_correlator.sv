// DAC element error correction with loop-error element estimates
//
// Each sample is corrected by the sum of the 24-bit estimates of the elements
// it selected, formed over three stages (group sums, total, then round and
// subtract from the ideal level). The update takes each sample's loop error,
// its code less the loop's answer to the corrections of the two samples
// before it in the same modulator, rounds it by the step shift and correlates
// it with the centred selects of that modulator's previous sample. Every
// estimate moves 6 edges after its decode register. With ELEMENT_REMAINDER
// defined (the four-channel derivative) the loop error is divided rather than
// rounded, and the remainder goes into the modulator's next sample.

module element_correlator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         adapt,
    input  logic [3:0]   shift,
    input  logic [59:0]  sel,
    input  logic [19:0]  code,
    output logic [55:0]  x,
    output logic [719:0] estimates
);

    localparam int SAMPLES = 4;
    localparam int ELEMENTS = 15;
    localparam int GROUPS = 3;
    localparam int GROUP_SIZE = 5;
    localparam int ESTIMATES = 2 * ELEMENTS;
    localparam int STAGES = 5;

    // Index m < 15 is element m of modulator A, m >= 15 element m - 15 of B
    logic signed [23:0] estimate [ESTIMATES];

    for (genvar m = 0; m < ESTIMATES; m++) begin : g_estimate_view
        assign estimate[m] = estimates[24 * m +: 24];
    end

    // E1 group sums
    logic signed [26:0] part_next [SAMPLES][GROUPS];

    always_comb begin
        for (int k = 0; k < SAMPLES; k++) begin
            for (int g = 0; g < GROUPS; g++) begin
                part_next[k][g] = '0;
                for (int j = 0; j < GROUP_SIZE; j++) begin
                    part_next[k][g] = part_next[k][g]
                        + 27'(signed'(estimate[ELEMENTS * (k % 2) + GROUP_SIZE * g + j] & {24{sel[ELEMENTS * k + GROUP_SIZE * g + j]}}));
                end
            end
        end
    end

    logic signed [26:0] e1_part [SAMPLES][GROUPS];
    logic [19:0]        e1_code;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < SAMPLES; k++) begin
                for (int g = 0; g < GROUPS; g++) begin
                    e1_part[k][g] <= '0;
                end
            end
            e1_code <= '0;
        end else begin
            for (int k = 0; k < SAMPLES; k++) begin
                for (int g = 0; g < GROUPS; g++) begin
                    e1_part[k][g] <= part_next[k][g];
                end
            end
            e1_code <= code;
        end
    end

    // E2 correction total
    logic signed [27:0] e2_correction [SAMPLES];
    logic [19:0]        e2_code;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < SAMPLES; k++) begin
                e2_correction[k] <= '0;
            end
            e2_code <= '0;
        end else begin
            for (int k = 0; k < SAMPLES; k++) begin
                e2_correction[k] <= 28'(e1_part[k][0]) + 28'(e1_part[k][1]) + 28'(e1_part[k][2]);
            end
            e2_code <= e1_code;
        end
    end

    // Applied corrections
    // A correction is at most 15 full-scale estimates, so its rounded value
    // stays within 1,920 and fits 12 bits.
    logic signed [11:0] applied_next [SAMPLES];
    logic signed [15:0] level [SAMPLES];

    always_comb begin
        for (int k = 0; k < SAMPLES; k++) begin
            applied_next[k] = 12'((e2_correction[k] + 28'sd32768) >>> 16);
            level[k] = 16'(signed'(e2_code[5 * k +: 5])) * 16'sd512;
        end
    end

    // E3 corrected samples
    logic [55:0] x_next;

    always_comb begin
        for (int k = 0; k < SAMPLES; k++) begin
            logic signed [15:0] corrected;

            corrected = level[k] - 16'(applied_next[k]);
            if (corrected > 16'sd8191) begin
                x_next[14 * k +: 14] = 14'sd8191;
            end else if (corrected < -16'sd8192) begin
                x_next[14 * k +: 14] = -14'sd8192;
            end else begin
                x_next[14 * k +: 14] = corrected[13:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= '0;
        end else begin
            x <= x_next;
        end
    end

    // U1 loop error
    // We form the loop error a stage early, from the corrections applied at
    // this edge and the one before, so that its three-input adder stays apart
    // from the rounding shifter. It stays within 7,680 + 2 * 1,920 + 1,920 =
    // 13,440, so its 16-bit saturation never acts and is left out.
    logic signed [11:0] applied [SAMPLES];
    logic signed [14:0] error_next [SAMPLES];

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            error_next[k] = 15'(level[k]) - 15'(applied[k + 2]) * 15'sd2 + 15'(applied[k]);
            error_next[k + 2] = 15'(level[k + 2]) - 15'(applied_next[k]) * 15'sd2 + 15'(applied[k + 2]);
        end
    end

    logic signed [14:0] u1_error [SAMPLES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < SAMPLES; k++) begin
                applied[k] <= '0;
                u1_error[k] <= '0;
            end
        end else begin
            for (int k = 0; k < SAMPLES; k++) begin
                applied[k] <= applied_next[k];
                u1_error[k] <= error_next[k];
            end
        end
    end

`ifdef ELEMENT_REMAINDER
    // U2 divided error
    // The derivative divides each loop error by 2^shift and carries the remainder into the
    // modulator's next sample, so no part of the error is lost on average. The remainder loop
    // closes within this stage, so shift is taken from a register of its own rather than from
    // the port, which it reaches late.
    logic [3:0]         u1_shift;
    logic [14:0]        mask;
    logic signed [14:0] quotient_next [SAMPLES];
    logic [14:0]        remainder_next [2];
    logic [14:0]        u2_remainder [2];

    assign mask = 15'((16'd1 << u1_shift) - 16'd1);

    // A quotient leaves 15 bits only in the sample after elem_shift drops to 0 or 1 while a
    // larger remainder is held, and it never goes below -13,440, so only its top is clipped.
    function automatic logic signed [14:0] clip(input logic signed [16:0] value);
        return value > 17'sd16383 ? 15'sd16383 : 15'(value);
    endfunction

    always_comb begin
        for (int modulator = 0; modulator < 2; modulator++) begin
            logic signed [16:0] first;
            logic signed [16:0] second;

            first = 17'(u1_error[modulator]) + 17'(signed'({1'b0, u2_remainder[modulator]}));
            second = 17'(u1_error[modulator + 2]) + 17'(signed'({1'b0, first[14:0] & mask}));
            quotient_next[modulator] = clip(first >>> u1_shift);
            quotient_next[modulator + 2] = clip(second >>> u1_shift);
            remainder_next[modulator] = second[14:0] & mask;
        end
    end

    logic signed [14:0] u2_error [SAMPLES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u1_shift <= '0;
            for (int k = 0; k < SAMPLES; k++) begin
                u2_error[k] <= '0;
            end
            for (int modulator = 0; modulator < 2; modulator++) begin
                u2_remainder[modulator] <= '0;
            end
        end else begin
            u1_shift <= shift;
            for (int k = 0; k < SAMPLES; k++) begin
                u2_error[k] <= quotient_next[k];
            end
            for (int modulator = 0; modulator < 2; modulator++) begin
                u2_remainder[modulator] <= remainder_next[modulator];
            end
        end
    end
`else
    // U2 rounded error
    logic [15:0]        half;
    logic signed [14:0] rounded_next [SAMPLES];

    assign half = (16'd1 << shift) >> 1;

    always_comb begin
        for (int k = 0; k < SAMPLES; k++) begin
            rounded_next[k] = 15'((16'(u1_error[k]) + signed'(half)) >>> shift);
        end
    end

    logic signed [14:0] u2_error [SAMPLES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < SAMPLES; k++) begin
                u2_error[k] <= '0;
            end
        end else begin
            for (int k = 0; k < SAMPLES; k++) begin
                u2_error[k] <= rounded_next[k];
            end
        end
    end
`endif

    // Instrument line
    // Stage j holds the selects of the sample before each of samples 0 to 3,
    // for the decode register of j edges before. Samples 0 and 1 follow
    // samples 2 and 3 of the previous cycle, which held keeps for one edge.
    // Only the counts of I4 are read, so we count I3's selects into one
    // register rather than carry counts down the line.
    logic [29:0] held;
    logic [59:0] instrument [1:STAGES];
    logic [3:0]  count_next [SAMPLES];
    logic [3:0]  count [SAMPLES];

    always_comb begin
        for (int k = 0; k < SAMPLES; k++) begin
            count_next[k] = '0;
            for (int e = 0; e < ELEMENTS; e++) begin
                count_next[k] = count_next[k] + 4'(instrument[3][ELEMENTS * k + e]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
            for (int j = 1; j <= STAGES; j++) begin
                instrument[j] <= '0;
            end
            for (int k = 0; k < SAMPLES; k++) begin
                count[k] <= '0;
            end
        end else begin
            held <= sel[59:30];
            instrument[1] <= {sel[29:0], held};
            for (int j = 2; j <= STAGES; j++) begin
                instrument[j] <= instrument[j - 1];
            end
            for (int k = 0; k < SAMPLES; k++) begin
                count[k] <= count_next[k];
            end
        end
    end

    // U3 step values
    // Per modulator, pattern b picks e[0] * (15 * b0 - pop[0]) + e[2] *
    // (15 * b1 - pop[2]), with b0 and b1 the element's selects in its two
    // earlier samples. We share the pop products over the four patterns and
    // add 15 * e where a bit is set.
    logic signed [19:0] step_next [2][4];

    always_comb begin
        for (int modulator = 0; modulator < 2; modulator++) begin
            logic signed [19:0] common;
            logic signed [19:0] first;
            logic signed [19:0] second;

            common = -(20'(u2_error[modulator]) * 20'(signed'({1'b0, count[modulator]}))
                       + 20'(u2_error[modulator + 2]) * 20'(signed'({1'b0, count[modulator + 2]})));
            first = 20'(u2_error[modulator]) * 20'sd15;
            second = 20'(u2_error[modulator + 2]) * 20'sd15;
            step_next[modulator][0] = common;
            step_next[modulator][1] = common + first;
            step_next[modulator][2] = common + second;
            step_next[modulator][3] = common + first + second;
        end
    end

    logic signed [19:0] step [2][4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int modulator = 0; modulator < 2; modulator++) begin
                for (int b = 0; b < 4; b++) begin
                    step[modulator][b] <= '0;
                end
            end
        end else begin
            for (int modulator = 0; modulator < 2; modulator++) begin
                for (int b = 0; b < 4; b++) begin
                    step[modulator][b] <= step_next[modulator][b];
                end
            end
        end
    end

    // Estimate update
    for (genvar m = 0; m < ESTIMATES; m++) begin : g_update
        localparam int MODULATOR = m / ELEMENTS;
        localparam int ELEMENT = m % ELEMENTS;

        logic [1:0]         pattern;
        logic signed [19:0] delta;
        logic signed [24:0] moved;
        logic signed [23:0] estimate_next;

        assign pattern = {instrument[STAGES][ELEMENTS * (MODULATOR + 2) + ELEMENT], instrument[STAGES][ELEMENTS * MODULATOR + ELEMENT]};
        assign delta = step[MODULATOR][pattern];
        assign moved = 25'(estimate[m]) + 25'(delta);

        always_comb begin
            if (moved[24] == moved[23]) begin
                estimate_next = moved[23:0];
            end else if (moved[24]) begin
                estimate_next = -24'sd8388608;
            end else begin
                estimate_next = 24'sd8388607;
            end
        end

        gated_register #(
            .WIDTH(24)
        ) u_estimate (
            .clk    (clk),
            .rst_n  (rst_n),
            .scan_en(scan_en),
            .enable (adapt),
            .d      (estimate_next),
            .q      (estimates[24 * m +: 24])
        );
    end

endmodule
