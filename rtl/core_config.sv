// Core-side copies of the configuration and the core ready flag

module core_config #(
    parameter int NUM_CHANNELS = 4
) (
    input  logic                    clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic                    rst_n,

    // Configuration from the register file
    input  logic                    capture_in,
    input  logic [NUM_CHANNELS-1:0] pn_enable_in,
    input  logic                    adapt_elem_in,
    input  logic                    adapt_lms_in,
    input  logic                    adapt_comb_in,
    input  logic [3:0]              elem_shift_in,
    input  logic [4:0]              lms_shift_in,
    input  logic [3:0]              offset_shift_in,
    input  logic [3:0]              gain_shift_in,
    input  logic [7:0]              chirp_length_in,

    // Copies in effect for the core
    output logic                    capture,
    output logic [NUM_CHANNELS-1:0] pn_enable,
    output logic                    adapt_elem,
    output logic                    adapt_lms,
    output logic                    adapt_comb,
    output logic [3:0]              elem_shift,
    output logic [4:0]              lms_shift,
    output logic [3:0]              offset_shift,
    output logic [3:0]              gain_shift,
    output logic [7:0]              chirp_length,

    output logic                    core_ready
);

    logic ready_now;

    // Configuration copies
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 1'b0;
            pn_enable <= '0;
            adapt_elem <= 1'b0;
            adapt_lms <= 1'b0;
            adapt_comb <= 1'b0;
            elem_shift <= '0;
            lms_shift <= '0;
            offset_shift <= '0;
            gain_shift <= '0;
            chirp_length <= '0;
        end else begin
            capture <= capture_in;
            pn_enable <= pn_enable_in;
            adapt_elem <= adapt_elem_in;
            adapt_lms <= adapt_lms_in;
            adapt_comb <= adapt_comb_in;
            elem_shift <= elem_shift_in;
            lms_shift <= lms_shift_in;
            offset_shift <= offset_shift_in;
            gain_shift <= gain_shift_in;
            chirp_length <= chirp_length_in;
        end
    end

    // Core ready for the register file
    // The register file samples this flag, so both stages reset through D.
    // The second stage covers the address edge of a read as well as its
    // capture edge, so a read whose address edge was still in reset answers
    // with an error.
    always_ff @(posedge clk) begin
        ready_now <= rst_n;
        core_ready <= rst_n & ready_now;
    end

endmodule
