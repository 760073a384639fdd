// Reset synchronizer, two flops, bypassed in scan mode

module reset_sync (
    input  logic clk,
    input  logic rst_pin_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic stage_1;
    logic stage_2;

    // Assertion passes through the flops as well as release, so the domain
    // enters and leaves reset on an edge of its own clock.
    always_ff @(posedge clk) begin
        stage_1 <= rst_pin_n;
        stage_2 <= stage_1;
    end

    assign rst_n = scan_mode ? rst_pin_n : stage_2;

endmodule
