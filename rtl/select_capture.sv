// Element-select capture and decode for one channel

module select_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [59:0] mod_sel,
    output logic [59:0] sel,
    output logic [19:0] code
);

    localparam int SAMPLES = 4;
    localparam int ELEMENTS = 15;

    // Capture
    logic [59:0] captured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured <= '0;
        end else begin
            captured <= mod_sel;
        end
    end

    // Per-sample population counts
    logic [3:0] popcount [SAMPLES];

    always_comb begin
        for (int k = 0; k < SAMPLES; k++) begin
            popcount[k] = '0;
            for (int e = 0; e < ELEMENTS; e++) begin
                popcount[k] = popcount[k] + 4'(captured[ELEMENTS * k + e]);
            end
        end
    end

    // Decode
    logic [19:0] code_next;

    always_comb begin
        for (int k = 0; k < SAMPLES; k++) begin
            code_next[5 * k +: 5] = {popcount[k], 1'b1} - 5'd16;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel <= '0;
            code <= '0;
        end else begin
            sel <= captured;
            code <= code_next;
        end
    end

endmodule
