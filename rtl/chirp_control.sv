// One controller decides for every channel, so chirps start, complete and
// drop in the same cycle on all of them. It acts at the edge after each
// output strobe: it starts, continues or abandons a chirp and issues the
// buffer write. A completed chirp is handed to the readout and the fill
// bank toggles, unless the readout is still busy, in which case the chirp
// is dropped and the same bank is filled again.

module chirp_control (
    input  logic        clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sample_valid,
    input  logic        capture,
    input  logic [7:0]  chirp_length,
    input  logic        readout_busy,

    // Buffer write request
    output logic        write_enable,
    output logic        write_bank,
    output logic [7:0]  write_address,
    output logic [7:0]  seq,

    // Completed banks for the readout
    output logic        hand_over,
    output logic        hand_over_bank,
    output logic [7:0]  hand_over_length,

    // Status for register reads
    input  logic [5:0]  read_index,
    output logic [31:0] status_data
);

    logic        filling;
    logic        fill_bank;
    logic [7:0]  next_address;
    logic [7:0]  length_latched;
    logic [15:0] drops;
    logic [15:0] chirps;

    logic        start;
    logic        write;
    logic [7:0]  length_now;
    logic        complete;
    logic        drop;

    // Decision at the edge after a strobe
    assign start = sample_valid & capture & ~filling;
    assign write = sample_valid & capture;
    assign write_address = filling ? next_address : 8'd0;
    assign length_now = filling ? length_latched : chirp_length;
    assign complete = write & (write_address == length_now);
    assign drop = complete & readout_busy;

    assign write_enable = write;
    assign write_bank = fill_bank;

    assign hand_over = complete & ~readout_busy;
    assign hand_over_bank = fill_bank;
    assign hand_over_length = length_now;

    // Chirp state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b0;
            fill_bank <= 1'b0;
        end else begin
            if (sample_valid) begin
                filling <= write & ~complete;
            end
            if (hand_over) begin
                fill_bank <= ~fill_bank;
            end
        end
    end

    gated_register #(.WIDTH(8)) u_next_address (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (write),
        .d      (write_address + 8'd1),
        .q      (next_address)
    );

    gated_register #(.WIDTH(8)) u_length (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (start),
        .d      (chirp_length),
        .q      (length_latched)
    );

    // Sequence number and counters
    gated_register #(.WIDTH(8)) u_seq (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (complete),
        .d      (seq + 8'd1),
        .q      (seq)
    );

    gated_register #(.WIDTH(16)) u_drops (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (drop & ~&drops),
        .d      (drops + 16'd1),
        .q      (drops)
    );

    gated_register #(.WIDTH(16)) u_chirps (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (hand_over),
        .d      (chirps + 16'd1),
        .q      (chirps)
    );

    // Status read mux
    // The register file samples this word, so it resets through D. It
    // captures at every edge, so a read returns the value after its
    // address edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_data <= '0;
        end else begin
            case (read_index)
                6'd4: status_data <= {16'd0, seq, 6'd0, readout_busy, filling};
                6'd5: status_data <= {16'd0, drops};
                6'd6: status_data <= {16'd0, chirps};
                default: status_data <= '0;
            endcase
        end
    end

endmodule
