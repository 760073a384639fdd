// SRAM macro with free contents, in place of the kit's model in the readout's proofs

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    logic [31:0] word;
    logic [31:0] read_word;

    sram_words u_words (
        .address(A_ADDR),
        .word   (word)
    );

    // Read
    // A read returns whatever sram_words gives at that edge, so nothing is assumed about what
    // the array holds. With READ_BIT_31_CLEAR bit 31 of every word read is 0, which the proofs
    // buffer_bit_31_clear and readout_reads_written show for the design: every word read was
    // written since the reset, and every word written has bit 31 at 0. The output register
    // holds between reads and powers up free, as in the kit's model.
    always_ff @(posedge A_CLK) begin
        if (A_MEN & A_REN) begin
`ifdef READ_BIT_31_CLEAR
            read_word <= {1'b0, word[30:0]};
`else
            read_word <= word;
`endif
        end
    end

    assign A_DOUT = read_word;

endmodule

// Array contents
// A black box for the equivalence tool. Under the property checker every macro reads the one
// free word of the scope g_array in the check's top. That loses nothing, because a channel
// reads one bank at a time.
module sram_words (
    input  logic [7:0]  address,
    output logic [31:0] word
);
`ifdef FORMAL
    assign word = g_array.word;
`endif
endmodule
