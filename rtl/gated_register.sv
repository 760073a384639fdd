// Enabled register group, one clock gate per byte

module gated_register #(
    parameter int WIDTH = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int GATES = (WIDTH + 7) / 8;

    // The gates open during reset, so that the clear reaches every flop at a
    // clock edge even where a simulation starts with the reset already low.
    logic open;

    assign open = enable | !rst_n;

    for (genvar gate = 0; gate < GATES; gate++) begin : g_byte
        localparam int LOW = 8 * gate;
        localparam int HIGH = (LOW + 8 < WIDTH) ? LOW + 7 : WIDTH - 1;

        logic gated_clk;
        logic [HIGH:LOW] value;

        clock_gate u_clock_gate (
            .clk        (clk),
            .enable     (open),
            .test_enable(scan_en),
            .gated_clk  (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= RESET_VALUE[HIGH:LOW];
            end else begin
                value <= d[HIGH:LOW];
            end
        end

        assign q[HIGH:LOW] = value;
    end

endmodule
