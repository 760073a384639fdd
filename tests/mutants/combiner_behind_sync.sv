// Combiner and the CIC that reads its output, behind the core reset synchronizer

module combiner_behind_sync (
    input  logic        clk,
    input  logic        rst_pin_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        adapt,
    input  logic [3:0]  offset_shift,
    input  logic [3:0]  gain_shift,
    input  logic [55:0] x,
    output logic [13:0] d,
    output logic [23:0] offset,
    output logic [23:0] gain
);

    logic        rst_n;
    logic [55:0] matched;

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_pin_n(rst_pin_n),
        .scan_mode(scan_mode),
        .rst_n    (rst_n)
    );

    interleave_combiner u_interleave_combiner (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .adapt       (adapt),
        .offset_shift(offset_shift),
        .gain_shift  (gain_shift),
        .x           (x),
        .y           (matched),
        .offset      (offset),
        .gain        (gain)
    );

    cic_decimator u_cic_decimator (
        .clk  (clk),
        .rst_n(rst_n),
        .y    (matched),
        .d    (d)
    );

endmodule
