// PN test signal generator with its window history for the canceller

module pn_generator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic [22:0] seed,
    output logic        pn,
    output logic [15:0] window,
    output logic        window_active
);

    // LFSR for x^23 + x^18 + 1
    logic [22:0] lfsr;
    logic        active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr <= '0;
            pn <= 1'b0;
            active <= 1'b0;
        end else if (enable) begin
            lfsr <= {lfsr[21:0], lfsr[22] ^ lfsr[17]};
            pn <= lfsr[22];
            active <= 1'b1;
        end else begin
            lfsr <= seed;
            pn <= 1'b0;
            active <= 1'b0;
        end
    end

    // History, entry j holds pn and act from j edges back
    logic [26:1] pn_history;
    logic [25:1] active_history;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pn_history <= '0;
            active_history <= '0;
        end else begin
            pn_history <= {pn_history[25:1], pn};
            active_history <= {active_history[24:1], active};
        end
    end

    assign window = pn_history[26:11];

    // Registered one edge early from the history, so the flag lines up
    // with entries 11 to 26 without a 26th active bit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_active <= 1'b0;
        end else begin
            window_active <= &active_history[25:10];
        end
    end

endmodule
