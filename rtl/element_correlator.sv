// DAC element error correction with loop-error element accumulators
//
// Each sample is corrected by the sum of the 24-bit estimates of the elements
// it selected, formed over three stages (group sums, total, then round and
// subtract from the ideal level). The update takes each sample's loop error,
// its code less the loop's answer to the corrections of the two samples
// before it in the same modulator, and correlates it with the centred selects
// of that modulator's previous sample. Every element keeps a 32-bit
// accumulator whose top 24 bits are its estimate, and it moves 6 edges after
// its decode register by a step value scaled up by the step shift.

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
    // this edge and the one before, so that the products by pop get a stage
    // of their own. It stays within 7,680 + 2 * 1,920 + 1,920 = 13,440, so
    // its 16-bit saturation never acts and is left out.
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

    // Instrument line
    // Stage j holds the selects of the sample before each of samples 0 to 3,
    // for the decode register of j edges before. Samples 0 and 1 follow
    // samples 2 and 3 of the previous cycle, which held keeps for one edge.
    // The products of U2 read the counts of I3, so we count I2's selects into
    // one register rather than carry counts down the line.
    logic [29:0] held;
    logic [59:0] instrument [1:STAGES];
    logic [3:0]  count_next [SAMPLES];
    logic [3:0]  count [SAMPLES];

    always_comb begin
        for (int k = 0; k < SAMPLES; k++) begin
            count_next[k] = '0;
            for (int e = 0; e < ELEMENTS; e++) begin
                count_next[k] = count_next[k] + 4'(instrument[2][ELEMENTS * k + e]);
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

    // U2 pop products
    // Per modulator, pattern b picks e[0] * (15 * b0 - pop[0]) + e[2] *
    // (15 * b1 - pop[2]), with b0 and b1 the element's selects in its two
    // earlier samples. We form the shared pop products and the two 15 * e
    // terms here, so that U3 only adds them for each pattern.
    logic signed [19:0] common_next [2];
    logic signed [18:0] first_next [2];
    logic signed [18:0] second_next [2];

    always_comb begin
        for (int modulator = 0; modulator < 2; modulator++) begin
            common_next[modulator] = -(20'(u1_error[modulator]) * 20'(signed'({1'b0, count[modulator]}))
                                       + 20'(u1_error[modulator + 2]) * 20'(signed'({1'b0, count[modulator + 2]})));
            first_next[modulator] = 19'(u1_error[modulator]) * 19'sd15;
            second_next[modulator] = 19'(u1_error[modulator + 2]) * 19'sd15;
        end
    end

    logic signed [19:0] common [2];
    logic signed [18:0] first [2];
    logic signed [18:0] second [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int modulator = 0; modulator < 2; modulator++) begin
                common[modulator] <= '0;
                first[modulator] <= '0;
                second[modulator] <= '0;
            end
        end else begin
            for (int modulator = 0; modulator < 2; modulator++) begin
                common[modulator] <= common_next[modulator];
                first[modulator] <= first_next[modulator];
                second[modulator] <= second_next[modulator];
            end
        end
    end

    // U3 step values
    logic signed [19:0] step_next [2][4];

    always_comb begin
        for (int modulator = 0; modulator < 2; modulator++) begin
            step_next[modulator][0] = common[modulator];
            step_next[modulator][1] = common[modulator] + 20'(first[modulator]);
            step_next[modulator][2] = common[modulator] + 20'(second[modulator]);
            step_next[modulator][3] = common[modulator] + 20'(first[modulator]) + 20'(second[modulator]);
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

    // Step scaling
    // The step shift scales each step value up by 8 - shift rather than
    // rounding the loop error down, so that an accumulator still takes the
    // steps that are smaller than one estimate LSB. Shifts of 9 to 15 act as
    // 8. We scale once per step value, ahead of the per-element multiplexers.
    logic [3:0]         left_shift;
    logic signed [27:0] scaled [2][4];

    assign left_shift = shift[3] ? 4'd0 : 4'd8 - shift;

    always_comb begin
        for (int modulator = 0; modulator < 2; modulator++) begin
            for (int b = 0; b < 4; b++) begin
                scaled[modulator][b] = 28'(step[modulator][b]) <<< left_shift;
            end
        end
    end

    // Accumulator update
    for (genvar m = 0; m < ESTIMATES; m++) begin : g_update
        localparam int MODULATOR = m / ELEMENTS;
        localparam int ELEMENT = m % ELEMENTS;

        logic [1:0]         pattern;
        logic signed [27:0] delta;
        logic signed [31:0] total;
        logic signed [32:0] moved;
        logic signed [31:0] total_next;

        assign pattern = {instrument[STAGES][ELEMENTS * (MODULATOR + 2) + ELEMENT], instrument[STAGES][ELEMENTS * MODULATOR + ELEMENT]};
        assign delta = scaled[MODULATOR][pattern];
        assign moved = 33'(total) + 33'(delta);

        always_comb begin
            if (moved[32] == moved[31]) begin
                total_next = moved[31:0];
            end else if (moved[32]) begin
                total_next = 32'sh8000_0000;
            end else begin
                total_next = 32'sh7fff_ffff;
            end
        end

        gated_register #(
            .WIDTH(32)
        ) u_accumulator (
            .clk    (clk),
            .rst_n  (rst_n),
            .scan_en(scan_en),
            .enable (adapt),
            .d      (total_next),
            .q      (total)
        );

        assign estimates[24 * m +: 24] = total[31:8];
    end

endmodule
