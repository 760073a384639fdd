// Halfband decimator by 2, one stage, taps 3 0 -25 0 150 256 150 0 -25 0 3
//
// Output m is 256 c + 150 p2 - 25 p1 + 3 p0, with c = u[2m-5] and the pair
// sums p2 = u[2m-4] + u[2m-6], p1 = u[2m-2] + u[2m-8], p0 = u[2m] + u[2m-10].
// Everything but 3 u[2m] is built in one accumulator by Horner's rule over
// the 2 * INPUT_PERIOD cycles that precede the output edge, a few shifted
// pair sums per cycle. The output register then adds 3 u[2m], rounds half up
// and saturates, 4 edges after u[2m] was presented.

module halfband_decimator #(
    parameter int IN_WIDTH = 14,
    parameter int OUT_WIDTH = 16,
    parameter int ROUND_SHIFT = 7,
    parameter int INPUT_PERIOD = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 in_valid,
    input  logic [IN_WIDTH-1:0]  in_data,
    output logic                 out_valid,
    output logic [OUT_WIDTH-1:0] out_data
);

    localparam int PHASES = 2 * INPUT_PERIOD;
    localparam int PHASE_BITS = (PHASES > 2) ? $clog2(PHASES) : 1;
    localparam int ACC_WIDTH = IN_WIDTH + 10;
    localparam int EVEN_DEPTH = (INPUT_PERIOD == 4) ? 5 : 6;
    localparam int ODD_DEPTH = (INPUT_PERIOD == 1) ? 3 : 2;

    // Output phase
    // Phase 0 is the cycle in which an even sample is presented. The counter
    // waits at 0 for the first sample after reset and then runs freely,
    // because the input strobe comes exactly every INPUT_PERIOD cycles. While
    // it waits, the phase 0 step runs on zeros and the accumulator stays zero.
    logic [PHASE_BITS-1:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (phase == '0 && !in_valid) begin
            phase <= '0;
        end else begin
            phase <= phase + 1'b1;
        end
    end

    // Sample lines
    // A sample is taken into its line in the last cycle that it is
    // presented. The lines then hold still over the cycles in which an output
    // reads them, and the newest sample can be read from the input.
    logic [IN_WIDTH*EVEN_DEPTH-1:0] even_line;
    logic [IN_WIDTH*ODD_DEPTH-1:0]  odd_line;

    gated_register #(
        .WIDTH(IN_WIDTH * EVEN_DEPTH)
    ) u_even_line (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (int'(phase) == INPUT_PERIOD - 1),
        .d      ({even_line[IN_WIDTH*(EVEN_DEPTH-1)-1:0], in_data}),
        .q      (even_line)
    );

    gated_register #(
        .WIDTH(IN_WIDTH * ODD_DEPTH)
    ) u_odd_line (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (int'(phase) == PHASES - 1),
        .d      ({odd_line[IN_WIDTH*(ODD_DEPTH-1)-1:0], in_data}),
        .q      (odd_line)
    );

    // Views of the lines at their largest depth, unused places read zero
    logic signed [IN_WIDTH-1:0] even [6];
    logic signed [IN_WIDTH-1:0] odd [3];

    for (genvar i = 0; i < 6; i++) begin : g_even
        if (i < EVEN_DEPTH) begin : g_place
            assign even[i] = even_line[IN_WIDTH * i +: IN_WIDTH];
        end else begin : g_zero
            assign even[i] = '0;
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_odd
        if (i < ODD_DEPTH) begin : g_place
            assign odd[i] = odd_line[IN_WIDTH * i +: IN_WIDTH];
        end else begin : g_zero
            assign odd[i] = '0;
        end
    end

    // Step program
    // Each step adds up to two scaled pair sums and one scaled single sample
    // to the shifted accumulator, or to zero at the first step of an output.
    // The comments give the accumulator after the step, with e5 = u[2m-10].
    logic                       load;
    logic [1:0]                 acc_shift;
    logic signed [IN_WIDTH-1:0] first_a;
    logic signed [IN_WIDTH-1:0] first_b;
    logic                       first_negate;
    logic [2:0]                 first_shift;
    logic                       first_twice;
    logic [2:0]                 first_shift_2;
    logic signed [IN_WIDTH-1:0] second_a;
    logic signed [IN_WIDTH-1:0] second_b;
    logic                       second_negate;
    logic                       second_twice;
    logic signed [IN_WIDTH-1:0] single;
    logic [2:0]                 single_shift;
    logic                       single_twice;

    always_comb begin
        load = 1'b0;
        acc_shift = 2'd1;
        first_a = even[1];
        first_b = even[2];
        first_negate = 1'b0;
        first_shift = 3'd0;
        first_twice = 1'b0;
        first_shift_2 = 3'd0;
        second_a = '0;
        second_b = '0;
        second_negate = 1'b0;
        second_twice = 1'b0;
        single = '0;
        single_shift = 3'd0;
        single_twice = 1'b0;

        if (INPUT_PERIOD == 4) begin
            // One step per cycle, even line u[2m-2] first, c in odd[1]
            case (int'(phase))
                3, 4: begin
                    // 2 c + p2, the phase 3 value is never read
                    load = 1'b1;
                    single = odd[1];
                    single_shift = 3'd1;
                end
                5: begin
                    // 16 c + 9 p2
                    acc_shift = 2'd3;
                end
                6: begin
                    // 16 c + 9 p2 - p1
                    acc_shift = 2'd0;
                    first_a = even[0];
                    first_b = even[3];
                    first_negate = 1'b1;
                end
                7: begin
                    // 32 c + 18 p2 - 3 p1
                    first_a = even[0];
                    first_b = even[3];
                    first_negate = 1'b1;
                end
                0: begin
                    // 64 c + 37 p2 - 6 p1
                end
                1: begin
                    // 128 c + 75 p2 - 12 p1 + e5
                    single = even[4];
                end
                default: begin
                    // 256 c + 150 p2 - 25 p1 + 3 e5
                    first_a = even[0];
                    first_b = even[3];
                    first_negate = 1'b1;
                    single = even[4];
                end
            endcase
        end else if (INPUT_PERIOD == 2) begin
            // Two steps per cycle, even line u[2m-2] first until the last
            // step and u[2m] first from there, c in odd[1]
            case (int'(phase))
                3: begin
                    // 16 c + 9 p2
                    load = 1'b1;
                    first_shift = 3'd3;
                    first_twice = 1'b1;
                    single = odd[1];
                    single_shift = 3'd4;
                end
                0: begin
                    // 32 c + 18 p2 - 3 p1
                    first_a = even[0];
                    first_b = even[3];
                    first_negate = 1'b1;
                    first_shift = 3'd1;
                    first_twice = 1'b1;
                end
                1: begin
                    // 128 c + 75 p2 - 12 p1 + e5
                    acc_shift = 2'd2;
                    first_shift = 3'd1;
                    first_twice = 1'b1;
                    single = even[4];
                end
                default: begin
                    // 256 c + 150 p2 - 25 p1 + 3 e5
                    first_a = even[1];
                    first_b = even[4];
                    first_negate = 1'b1;
                    single = even[5];
                end
            endcase
        end else begin
            // Four steps per cycle, even line u[2m] first, c in odd[2]
            first_a = even[2];
            first_b = even[3];
            second_a = even[1];
            second_b = even[4];
            second_negate = 1'b1;
            if (phase == '1) begin
                // 32 c + 18 p2 - 3 p1
                load = 1'b1;
                first_shift = 3'd4;
                first_twice = 1'b1;
                first_shift_2 = 3'd1;
                second_twice = 1'b1;
                single = odd[2];
                single_shift = 3'd5;
            end else begin
                // 256 c + 150 p2 - 25 p1 + 3 e5
                acc_shift = 2'd3;
                first_shift = 3'd2;
                first_twice = 1'b1;
                first_shift_2 = 3'd1;
                single = even[5];
                single_twice = 1'b1;
                single_shift = 3'd1;
            end
        end
    end

    // Accumulator
    // A negated pair enters as its complement at each of its two positions,
    // and the two missing ones are added in the correction term. The second
    // copy of the second pair sits one place up, and that of the single
    // sample at place zero.
    logic signed [ACC_WIDTH-1:0] acc;
    logic signed [ACC_WIDTH-1:0] base;
    logic signed [ACC_WIDTH-1:0] first_pair;
    logic signed [ACC_WIDTH-1:0] second_pair;
    logic signed [ACC_WIDTH-1:0] first_term;
    logic signed [ACC_WIDTH-1:0] first_term_2;
    logic signed [ACC_WIDTH-1:0] second_term;
    logic signed [ACC_WIDTH-1:0] second_term_2;
    logic signed [ACC_WIDTH-1:0] single_term;
    logic signed [ACC_WIDTH-1:0] single_term_2;
    logic signed [ACC_WIDTH-1:0] correction;

    assign base = load ? '0 : acc <<< acc_shift;
    assign first_pair = ACC_WIDTH'(first_a) + ACC_WIDTH'(first_b);
    assign second_pair = ACC_WIDTH'(second_a) + ACC_WIDTH'(second_b);

    assign first_term = (first_pair <<< first_shift) ^ {ACC_WIDTH{first_negate}};
    assign first_term_2 = (first_twice ? first_pair <<< first_shift_2 : '0) ^ {ACC_WIDTH{first_negate}};
    assign second_term = second_pair ^ {ACC_WIDTH{second_negate}};
    assign second_term_2 = (second_twice ? second_pair <<< 1 : '0) ^ {ACC_WIDTH{second_negate}};
    assign single_term = ACC_WIDTH'(single) <<< single_shift;
    assign single_term_2 = single_twice ? ACC_WIDTH'(single) : '0;
    assign correction = ACC_WIDTH'({first_negate, 1'b0}) + ACC_WIDTH'({second_negate, 1'b0});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
        end else begin
            acc <= base + first_term + first_term_2 + second_term + second_term_2 + single_term + single_term_2 + correction;
        end
    end

    // Output strobe, 4 edges after an even sample
    // Phase 1 comes only in the cycle after an even sample.
    logic [1:0] arrival;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival <= '0;
            out_valid <= 1'b0;
        end else begin
            arrival <= {arrival[0], phase == PHASE_BITS'(1)};
            out_valid <= arrival[1];
        end
    end

    // Output, newest sample added, rounded and saturated
    logic signed [IN_WIDTH-1:0]  newest;
    logic signed [ACC_WIDTH-1:0] total;
    logic signed [ACC_WIDTH-1:0] rounded;
    logic [OUT_WIDTH-1:0]        out_next;

    localparam logic signed [ACC_WIDTH-1:0] OUT_HIGH = ACC_WIDTH'((1 << (OUT_WIDTH - 1)) - 1);
    localparam logic signed [ACC_WIDTH-1:0] OUT_LOW = -ACC_WIDTH'(1 << (OUT_WIDTH - 1));

    if (INPUT_PERIOD == 4) begin : g_newest_input
        assign newest = in_data;
    end else if (INPUT_PERIOD == 2) begin : g_newest_even_0
        assign newest = even[0];
    end else begin : g_newest_even_1
        assign newest = even[1];
    end

    assign total = acc + (ACC_WIDTH'(newest) <<< 1) + ACC_WIDTH'(newest) + ACC_WIDTH'(1 << (ROUND_SHIFT - 1));
    assign rounded = total >>> ROUND_SHIFT;

    always_comb begin
        if (rounded > OUT_HIGH) begin
            out_next = OUT_WIDTH'(OUT_HIGH);
        end else if (rounded < OUT_LOW) begin
            out_next = OUT_WIDTH'(OUT_LOW);
        end else begin
            out_next = OUT_WIDTH'(rounded);
        end
    end

    gated_register #(
        .WIDTH(OUT_WIDTH)
    ) u_output (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (arrival[1]),
        .d      (out_next),
        .q      (out_data)
    );

endmodule
