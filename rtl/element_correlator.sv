// DAC element error correction with sign-LMS element estimates
//
// Each sample is corrected by the sum of the 24-bit estimates of the
// elements it selected, formed over three stages (group sums, total, then
// round and subtract from the ideal level). Every estimate moves by its
// centred count times the residual sign of the LMS sample whose CIC output
// gave that count the largest weight. The counts are therefore held for 16
// edges, until that sign comes back from the canceller.

module element_correlator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         adapt,
    input  logic [3:0]   shift,
    input  logic [59:0]  sel,
    input  logic [19:0]  code,
    input  logic [29:0]  cnt_a,
    input  logic [29:0]  cnt_b,
    input  logic [4:0]   sum_a,
    input  logic [4:0]   sum_b,
    input  logic         sign_negative,
    output logic [55:0]  x,
    output logic [719:0] estimates
);

    localparam int SAMPLES = 4;
    localparam int ELEMENTS = 15;
    localparam int GROUPS = 3;
    localparam int GROUP_SIZE = 5;
    localparam int ESTIMATES = 2 * ELEMENTS;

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

    // E3 corrected samples
    logic [55:0] x_next;

    always_comb begin
        for (int k = 0; k < SAMPLES; k++) begin
            logic signed [17:0] rounded;
            logic signed [19:0] corrected;

            rounded = 18'((e2_correction[k] + 28'sd512) >>> 10);
            corrected = 20'(signed'(e2_code[5 * k +: 5])) * 20'sd512 - 20'(rounded);
            if (corrected > 20'sd8191) begin
                x_next[14 * k +: 14] = 14'sd8191;
            end else if (corrected < -20'sd8192) begin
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

    // Count delay
    // Stage j holds the decode register of j edges before. Counts decoded
    // after edge n - 10 reach stage 14 after edge n + 4, together with the
    // canceller's sign of sample n.
    localparam int DELAY = 14;

    logic [29:0] delayed_cnt_a [1:DELAY];
    logic [29:0] delayed_cnt_b [1:DELAY];
    logic [4:0]  delayed_sum_a [1:DELAY];
    logic [4:0]  delayed_sum_b [1:DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 1; j <= DELAY; j++) begin
                delayed_cnt_a[j] <= '0;
                delayed_cnt_b[j] <= '0;
                delayed_sum_a[j] <= '0;
                delayed_sum_b[j] <= '0;
            end
        end else begin
            delayed_cnt_a[1] <= cnt_a;
            delayed_cnt_b[1] <= cnt_b;
            delayed_sum_a[1] <= sum_a;
            delayed_sum_b[1] <= sum_b;
            for (int j = 2; j <= DELAY; j++) begin
                delayed_cnt_a[j] <= delayed_cnt_a[j - 1];
                delayed_cnt_b[j] <= delayed_cnt_b[j - 1];
                delayed_sum_a[j] <= delayed_sum_a[j - 1];
                delayed_sum_b[j] <= delayed_sum_b[j - 1];
            end
        end
    end

    // Signed centred counts
    // A modulator's centred count takes only three values, one for each count
    // of 0, 1 or 2, so we form s(n) * (15 * count - sum) for each and let the
    // element's own count pick one at the update.
    logic signed [5:0] centred_next [2][3];

    always_comb begin
        for (int modulator = 0; modulator < 2; modulator++) begin
            logic [4:0] total;

            total = (modulator == 0) ? delayed_sum_a[DELAY] : delayed_sum_b[DELAY];
            for (int count = 0; count < 3; count++) begin
                if (sign_negative) begin
                    centred_next[modulator][count] = 6'(total) - 6'(15 * count);
                end else begin
                    centred_next[modulator][count] = 6'(15 * count) - 6'(total);
                end
            end
        end
    end

    logic signed [5:0] signed_centred [2][3];
    logic [29:0]       update_cnt_a;
    logic [29:0]       update_cnt_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int modulator = 0; modulator < 2; modulator++) begin
                for (int count = 0; count < 3; count++) begin
                    signed_centred[modulator][count] <= '0;
                end
            end
            update_cnt_a <= '0;
            update_cnt_b <= '0;
        end else begin
            for (int modulator = 0; modulator < 2; modulator++) begin
                for (int count = 0; count < 3; count++) begin
                    signed_centred[modulator][count] <= centred_next[modulator][count];
                end
            end
            update_cnt_a <= delayed_cnt_a[DELAY];
            update_cnt_b <= delayed_cnt_b[DELAY];
        end
    end

    // Steps, s(n) * (15 * count - sum) * 2^(15 - shift)
    logic signed [20:0] step [2][3];

    always_comb begin
        for (int modulator = 0; modulator < 2; modulator++) begin
            for (int count = 0; count < 3; count++) begin
                step[modulator][count] = 21'(signed_centred[modulator][count]) <<< (4'd15 - shift);
            end
        end
    end

    // Estimate update
    for (genvar m = 0; m < ESTIMATES; m++) begin : g_update
        localparam int MODULATOR = m / ELEMENTS;
        localparam int ELEMENT = m % ELEMENTS;

        logic [1:0]         count;
        logic signed [20:0] delta;
        logic signed [24:0] moved;
        logic signed [23:0] estimate_next;

        assign count = (MODULATOR == 0) ? update_cnt_a[2 * ELEMENT +: 2] : update_cnt_b[2 * ELEMENT +: 2];

        always_comb begin
            case (count)
                2'd0: delta = step[MODULATOR][0];
                2'd1: delta = step[MODULATOR][1];
                default: delta = step[MODULATOR][2];
            endcase
        end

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
