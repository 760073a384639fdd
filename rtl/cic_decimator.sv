// Fourth-order CIC by 4 in polyphase form
//
// The four samples of a cycle are weighted by the four phases of the 13-tap
// impulse response, and a transposed chain of three sums carries the older
// phases forward, so one output leaves per cycle with no integrator. The
// rounded sum is complete after the first stage, and the output register
// delays it by one more edge.

module cic_decimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [55:0] y,
    output logic [13:0] d
);

    logic signed [13:0] z0;
    logic signed [13:0] z1;
    logic signed [13:0] z2;
    logic signed [13:0] z3;

    assign z0 = y[13:0];
    assign z1 = y[27:14];
    assign z2 = y[41:28];
    assign z3 = y[55:42];

    // Phase sums, weights from h = 1 4 10 20 31 40 44 40 31 20 10 4 1
    logic signed [21:0] phase0;
    logic signed [21:0] phase1;
    logic signed [20:0] phase2;

    assign phase0 = 22'(z3) + 22'(z2) * 22'sd4 + 22'(z1) * 22'sd10 + 22'(z0) * 22'sd20;
    assign phase1 = 22'(z3) * 22'sd31 + 22'(z2) * 22'sd40 + 22'(z1) * 22'sd44 + 22'(z0) * 22'sd40;
    assign phase2 = 21'(z3) * 21'sd31 + 21'(z2) * 21'sd20 + 21'(z1) * 21'sd10 + 21'(z0) * 21'sd4;

    // Transposed chain and rounding
    // The gain is 256, so the rounded sum of 14-bit samples stays within
    // 14 bits and needs no clamp.
    logic signed [13:0] chain3;
    logic signed [20:0] chain2;
    logic signed [21:0] chain1;
    logic signed [13:0] rounded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain3 <= '0;
            chain2 <= '0;
            chain1 <= '0;
            rounded <= '0;
        end else begin
            chain3 <= z3;
            chain2 <= phase2 + 21'(chain3);
            chain1 <= phase1 + 22'(chain2);
            rounded <= 14'((phase0 + chain1 + 22'sd128) >>> 8);
        end
    end

    // Output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d <= '0;
        end else begin
            d <= rounded;
        end
    end

endmodule
