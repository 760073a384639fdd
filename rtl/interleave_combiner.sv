// Interleave combiner, modulator B matched to A in offset and gain
//
// B samples lose the offset at C1 and are multiplied by one plus the gain at
// C2 and C3, as two byte products of the gain and their sum, then rounded and
// saturated at C4. A samples pass with the same delay. Offset and gain follow
// the sign of error sums that are accumulated over windows of 256 cycles from
// the C4 outputs.

module interleave_combiner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        adapt,
    input  logic [3:0]  offset_shift,
    input  logic [3:0]  gain_shift,
    input  logic [55:0] x,
    output logic [55:0] y,
    output logic [23:0] offset,
    output logic [23:0] gain
);

    logic signed [13:0] x_sample [4];

    for (genvar k = 0; k < 4; k++) begin : g_unpack
        assign x_sample[k] = x[14 * k +: 14];
    end

    // C1 offset removal
    logic signed [13:0] offset_high;
    logic signed [13:0] c1_a0;
    logic signed [13:0] c1_a2;
    logic signed [14:0] c1_b1;
    logic signed [14:0] c1_b3;
    logic signed [15:0] c1_gain;

    assign offset_high = offset[23:10];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_a0 <= '0;
            c1_a2 <= '0;
            c1_b1 <= '0;
            c1_b3 <= '0;
            c1_gain <= '0;
        end else begin
            c1_a0 <= x_sample[0];
            c1_a2 <= x_sample[2];
            c1_b1 <= 15'(x_sample[1]) - 15'(offset_high);
            c1_b3 <= 15'(x_sample[3]) - 15'(offset_high);
            c1_gain <= gain[23:8];
        end
    end

    // C2 byte products
    // The high byte is taken offset by 128, so the sum at C3 also holds
    // b * 2^15 and becomes b * (1 + gain) in one product. b then needs to
    // go no further than C1. The low product keeps only its bits from 2^8
    // up, because the bits below can't carry into the rounding at C4.
    logic [7:0]         gain_high_byte;
    logic [7:0]         gain_low_byte;
    logic signed [13:0] c2_a0;
    logic signed [13:0] c2_a2;
    logic signed [22:0] c2_high1;
    logic signed [22:0] c2_high3;
    logic signed [14:0] c2_low1;
    logic signed [14:0] c2_low3;

    assign gain_high_byte = {~c1_gain[15], c1_gain[14:8]};
    assign gain_low_byte = c1_gain[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c2_a0 <= '0;
            c2_a2 <= '0;
            c2_high1 <= '0;
            c2_high3 <= '0;
            c2_low1 <= '0;
            c2_low3 <= '0;
        end else begin
            c2_a0 <= c1_a0;
            c2_a2 <= c1_a2;
            c2_high1 <= 23'(c1_b1) * 23'(signed'({1'b0, gain_high_byte}));
            c2_high3 <= 23'(c1_b3) * 23'(signed'({1'b0, gain_high_byte}));
            c2_low1 <= 15'((23'(c1_b1) * 23'(signed'({1'b0, gain_low_byte}))) >>> 8);
            c2_low3 <= 15'((23'(c1_b3) * 23'(signed'({1'b0, gain_low_byte}))) >>> 8);
        end
    end

    // C3 product sum
    // Only the bits from 2^14 up are kept, which is all that the rounding
    // at C4 reads.
    logic signed [13:0] c3_a0;
    logic signed [13:0] c3_a2;
    logic signed [16:0] c3_scaled1;
    logic signed [16:0] c3_scaled3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c3_a0 <= '0;
            c3_a2 <= '0;
            c3_scaled1 <= '0;
            c3_scaled3 <= '0;
        end else begin
            c3_a0 <= c2_a0;
            c3_a2 <= c2_a2;
            c3_scaled1 <= 17'((c2_high1 + 23'(c2_low1)) >>> 6);
            c3_scaled3 <= 17'((c2_high3 + 23'(c2_low3)) >>> 6);
        end
    end

    // C4 rounding and saturation
    function automatic logic signed [13:0] corrected(input logic signed [16:0] scaled);
        logic signed [16:0] total;

        total = 17'(scaled >>> 1) + 17'(scaled[0]);
        if (total > 17'sd8191) begin
            return 14'sd8191;
        end else if (total < -17'sd8192) begin
            return -14'sd8192;
        end
        return total[13:0];
    endfunction

    function automatic logic [14:0] magnitude(input logic signed [13:0] value);
        return value[13] ? 15'(-16'(value)) : 15'(value);
    endfunction

    logic signed [13:0] y1_next;
    logic signed [13:0] y3_next;

    assign y1_next = corrected(c3_scaled1);
    assign y3_next = corrected(c3_scaled3);

    // Window errors
    // They are formed beside C4 from the same values, so that the decision
    // at the end of a window includes the last C4 output in one cycle.
    logic signed [15:0] error_offset_next;
    logic signed [15:0] error_gain_next;

    assign error_offset_next = 16'(c3_a0) + 16'(c3_a2) - 16'(y1_next) - 16'(y3_next);
    assign error_gain_next = 16'(magnitude(c3_a0)) + 16'(magnitude(c3_a2)) - 16'(magnitude(y1_next)) - 16'(magnitude(y3_next));

    // The two errors have equal parity, because v and |v| do, and so have
    // their window sums. The gain side keeps its upper bits and takes bit 0
    // from the offset side.
    logic signed [15:0] error_offset;
    logic [15:1]        error_gain_high;
    logic signed [15:0] error_gain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y <= '0;
            error_offset <= '0;
            error_gain_high <= '0;
        end else begin
            y <= {y3_next, c3_a2, y1_next, c3_a0};
            error_offset <= error_offset_next;
            error_gain_high <= 15'(error_gain_next >>> 1);
        end
    end

    assign error_gain = {error_gain_high, error_offset[0]};

    // Window accumulators
    // A window sums 256 errors of at most 2^15 - 2 in size, so 24 bits
    // can't overflow.
    logic [7:0]         window;
    logic               window_end;
    logic signed [23:0] acc_offset;
    logic [23:1]        acc_gain_high;
    logic signed [23:0] acc_gain;
    logic signed [23:0] sum_offset;
    logic signed [23:0] sum_gain;

    assign window_end = window == 8'd255;
    assign acc_gain = {acc_gain_high, acc_offset[0]};
    assign sum_offset = acc_offset + 24'(error_offset);
    assign sum_gain = acc_gain + 24'(error_gain);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
            acc_offset <= '0;
            acc_gain_high <= '0;
        end else begin
            window <= window + 8'd1;
            acc_offset <= window_end ? '0 : sum_offset;
            acc_gain_high <= window_end ? '0 : 23'(sum_gain >>> 1);
        end
    end

    // Estimate steps
    function automatic logic [23:0] stepped(input logic [23:0] value, input logic [3:0] shift, input logic down);
        logic signed [24:0] total;
        logic signed [24:0] step;

        step = 25'(17'd1 << (5'd15 - 5'(shift)));
        total = down ? 25'(signed'(value)) - step : 25'(signed'(value)) + step;
        if (total > 25'sd8388607) begin
            return 24'h7F_FFFF;
        end else if (total < -25'sd8388608) begin
            return 24'h80_0000;
        end
        return total[23:0];
    endfunction

    logic [23:0] offset_next;
    logic [23:0] gain_next;

    always_comb begin
        offset_next = offset;
        if (sum_offset > 0) begin
            offset_next = stepped(offset, offset_shift, 1'b1);
        end else if (sum_offset < 0) begin
            offset_next = stepped(offset, offset_shift, 1'b0);
        end

        gain_next = gain;
        if (sum_gain > 0) begin
            gain_next = stepped(gain, gain_shift, 1'b0);
        end else if (sum_gain < 0) begin
            gain_next = stepped(gain, gain_shift, 1'b1);
        end
    end

    gated_register #(
        .WIDTH(24)
    ) u_offset (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (window_end & adapt),
        .d      (offset_next),
        .q      (offset)
    );

    gated_register #(
        .WIDTH(24)
    ) u_gain (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (window_end & adapt),
        .d      (gain_next),
        .q      (gain)
    );

endmodule
