// The clock of a property check toggles at every step of the checker

module clock_steps (
    input clk
);

    reg started = 1'b0;
    reg last_clk;

    always @($global_clock) begin
        started <= 1'b1;
        last_clk <= clk;
    end

    always @* begin
        if (started) begin
            assume (clk != last_clk);
        end
    end

endmodule
