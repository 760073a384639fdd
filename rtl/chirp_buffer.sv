// Ping and pong banks of one channel with their access and capture flops

module chirp_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Write port from the chirp controller
    input  logic        write_enable,
    input  logic        write_bank,
    input  logic [7:0]  write_address,
    input  logic [17:0] sample,
    input  logic [7:0]  seq,

    // Read port from the readout
    input  logic        read_enable,
    input  logic        read_bank,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [1:0]  access;
    logic [1:0]  bank_enable;
    logic [1:0]  bank_write;
    logic [7:0]  bank_address [2];
    logic [25:0] write_word;
    logic [31:0] bank_rdata [2];
    logic [31:0] captured [2];
    logic        select_sram;
    logic        select_dout;
    logic        select_capture;

    // Access flops
    // The macro inputs come straight from flops because of its long input
    // hold time, so every access reaches the SRAM one edge after it is
    // requested.
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic bank_written;

        assign bank_written = write_enable & (write_bank == bank[0]);
        assign access[bank] = bank_written | (read_enable & (read_bank == bank[0]));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_enable[bank] <= 1'b0;
                bank_write[bank] <= 1'b0;
            end else begin
                bank_enable[bank] <= access[bank];
                bank_write[bank] <= bank_written;
            end
        end

        gated_register #(.WIDTH(8)) u_address (
            .clk    (clk),
            .rst_n  (rst_n),
            .scan_en(scan_en),
            .enable (access[bank]),
            .d      (bank_written ? write_address : read_address),
            .q      (bank_address[bank])
        );

        sram_256x32 u_sram (
            .clk   (clk),
            .enable(bank_enable[bank]),
            .write (bank_write[bank]),
            .addr  (bank_address[bank]),
            .wdata ({5'd0, write_word[25:18], 1'b1, write_word[17:0]}),
            .rdata (bank_rdata[bank])
        );

        // Read capture
        // No logic may sit in front of these flops, and they have no
        // enable, because the macro's clock-to-output leaves almost none of
        // the cycle.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                captured[bank] <= '0;
            end else begin
                captured[bank] <= bank_rdata[bank];
            end
        end
    end

    gated_register #(.WIDTH(26)) u_write_word (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (write_enable),
        .d      ({seq, sample}),
        .q      (write_word)
    );

    // Bank select alongside the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_sram <= 1'b0;
            select_dout <= 1'b0;
            select_capture <= 1'b0;
        end else begin
            select_sram <= read_bank;
            select_dout <= select_sram;
            select_capture <= select_dout;
        end
    end

    assign read_data = select_capture ? captured[1] : captured[0];

endmodule
