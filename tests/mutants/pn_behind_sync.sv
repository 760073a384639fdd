// PN generator and the canceller that reads its window, behind the core reset synchronizer

module pn_behind_sync (
    input  logic         clk,
    input  logic         rst_pin_n,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic         enable,
    input  logic [22:0]  seed,
    input  logic         adapt,
    input  logic [4:0]   shift,
    input  logic [13:0]  d,
    output logic         pn,
    output logic [13:0]  residual,
    output logic [383:0] taps
);

    logic        rst_n;
    logic [15:0] window;
    logic        window_active;

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_pin_n(rst_pin_n),
        .scan_mode(scan_mode),
        .rst_n    (rst_n)
    );

    pn_generator u_pn_generator (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (enable),
        .seed         (seed),
        .pn           (pn),
        .window       (window),
        .window_active(window_active)
    );

    lms_canceller u_lms_canceller (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .adapt           (adapt),
        .shift           (shift),
        .d               (d),
        .pn_window       (window),
        .pn_window_active(window_active),
        .residual        (residual),
        .taps            (taps)
    );

endmodule
