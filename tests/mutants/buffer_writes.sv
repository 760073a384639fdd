// The chirp buffer behind the core reset synchronizer, with a check on bit 31 of its SRAMs

module buffer_writes (
    input  logic        clk,
    input  logic        rst_pin_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic        write_bank,
    input  logic [7:0]  write_address,
    input  logic [17:0] sample,
    input  logic [7:0]  seq,
    input  logic        read_enable,
    input  logic        read_bank,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    output logic        bit_31_set
);

    logic rst_n;

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_pin_n(rst_pin_n),
        .scan_mode(scan_mode),
        .rst_n    (rst_n)
    );

    chirp_buffer u_chirp_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (write_enable),
        .write_bank   (write_bank),
        .write_address(write_address),
        .sample       (sample),
        .seq          (seq),
        .read_enable  (read_enable),
        .read_bank    (read_bank),
        .read_address (read_address),
        .read_data    (read_data)
    );

    // Check output
    // It flags a write that does not store 0 in bit 31 (that bit of the data set or of the mask
    // clear), and any edge with the BIST port enabled, since that port takes over the macro. The
    // golden copy (CLAIM defined) states that no edge from the reset on is flagged. The register
    // has no reset, so that a write at the edge that starts a reset is seen too.
`ifdef CLAIM
    assign bit_31_set = 1'b0;
`else
    logic [1:0] setting;

    for (genvar bank = 0; bank < 2; bank++) begin : g_setting
        assign setting[bank] = u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_BIST_EN
            | (u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_MEN & u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_WEN
               & (u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_DIN[31]
                  | ~u_chirp_buffer.g_bank[bank].u_sram.u_macro.A_BM[31]));
    end

    always_ff @(posedge clk) begin
        bit_31_set <= |setting;
    end
`endif

endmodule
