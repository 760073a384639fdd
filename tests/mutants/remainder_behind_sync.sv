// Divided-error stage of element_correlator behind the core reset synchronizer. The proof
// puts the stage, cut from the RTL, in place of the U2 STAGE line.

module remainder_behind_sync (
    input  logic        clk,
    input  logic        rst_pin_n,
    input  logic        scan_mode,
    input  logic [3:0]  shift,
    input  logic [59:0] error,
    output logic [59:0] divided
);

    localparam int SAMPLES = 4;

    logic rst_n;

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_pin_n(rst_pin_n),
        .scan_mode(scan_mode),
        .rst_n    (rst_n)
    );

    // Loop errors, free at every edge
    logic signed [14:0] u1_error [SAMPLES];

    for (genvar k = 0; k < SAMPLES; k++) begin : g_error
        assign u1_error[k] = error[15 * k +: 15];
    end

    // U2 STAGE

    for (genvar k = 0; k < SAMPLES; k++) begin : g_divided
        assign divided[15 * k +: 15] = u2_error[k];
    end

endmodule
