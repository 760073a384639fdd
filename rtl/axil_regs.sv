// The AXI4-Lite slave takes one write and one read at a time and holds the
// configuration in the axil_clk domain. A write changes its register at
// the edge that accepts it. A read returns at the next axil_clk edge the
// value after its address edge. Core registers are captured by core-side
// read muxes at the core edge between, selected by the read index.

module axil_regs #(
    parameter int NUM_CHANNELS = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    // AXI4-Lite slave
    // Address bits 1:0 and data bits 31:28 select or hold nothing.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]                s_axil_awaddr,
    input  logic                       s_axil_awvalid,
    output logic                       s_axil_awready,
    input  logic [31:0]                s_axil_wdata,
    input  logic [3:0]                 s_axil_wstrb,
    input  logic                       s_axil_wvalid,
    output logic                       s_axil_wready,
    output logic [1:0]                 s_axil_bresp,
    output logic                       s_axil_bvalid,
    input  logic                       s_axil_bready,
    input  logic [11:0]                s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                       s_axil_arvalid,
    output logic                       s_axil_arready,
    output logic [31:0]                s_axil_rdata,
    output logic [1:0]                 s_axil_rresp,
    output logic                       s_axil_rvalid,
    input  logic                       s_axil_rready,

    // Configuration
    output logic                       capture,
    output logic [NUM_CHANNELS-1:0]    pn_enable,
    output logic                       adapt_elem,
    output logic                       adapt_lms,
    output logic                       adapt_comb,
    output logic [3:0]                 elem_shift,
    output logic [4:0]                 lms_shift,
    output logic [3:0]                 offset_shift,
    output logic [3:0]                 gain_shift,
    output logic [7:0]                 chirp_length,
    output logic [23*NUM_CHANNELS-1:0] pn_seed,

    // Core register reads
    output logic [5:0]                 read_index,
    input  logic [32*NUM_CHANNELS-1:0] read_data,
    input  logic [31:0]                status_data,
    input  logic                       core_ready
);

    localparam logic [31:0] ID = 32'h4743_4100 + 32'(NUM_CHANNELS);
    localparam int CONTROL_WIDTH = NUM_CHANNELS + 4;
    // CONTROL resets to 0 (capture, PN injection and all three loops off), so that no loop
    // adapts at the reset steps and a held calibration survives a reset of this domain alone.
    // The derivative's levels define ADAPT_RESET_CLEAR, and gaibandha_cal's ECO patch sets it;
    // release 1.1's frozen RTL, without it, resets the adapt bits to 1 (0x700).
`ifdef ADAPT_RESET_CLEAR
    localparam logic [CONTROL_WIDTH-1:0] CONTROL_RESET = '0;
`else
    localparam logic [CONTROL_WIDTH-1:0] CONTROL_RESET = {3'b111, {NUM_CHANNELS{1'b0}}, 1'b0};
`endif
    localparam logic [16:0] STEP_RESET = {4'd8, 4'd8, 5'd12, 4'd8};

    logic                     accept_write;
    logic [9:0]               write_word;
    logic                     write_error;
    logic                     bvalid;
    logic                     bresp_error;

    logic [CONTROL_WIDTH-1:0] control;
    logic [16:0]              step;
    logic [31:0]              control_view;
    logic [31:0]              step_view;
    logic [CONTROL_WIDTH-1:0] control_mask;
    logic [CONTROL_WIDTH-1:0] control_written;
    logic [16:0]              step_mask;
    logic [16:0]              step_written;
    logic [7:0]               length_mask;
    logic [7:0]               length_written;
    logic [22:0]              seed_mask;
    logic                     control_hit;
    logic                     step_hit;
    logic                     length_hit;
    logic [NUM_CHANNELS-1:0]  seed_hit;

    logic                     accept_read;
    logic                     read_pending;
    logic                     rvalid;
    logic                     rresp_error;
    logic [9:0]               read_word;
    logic [3:0]               read_page;
    logic                     read_mapped;
    logic                     read_core;
    logic [31:0]              read_value;

    // Write handshake
    // Address and data are taken together, so awready and wready follow
    // the two valids within the cycle.
    assign accept_write = rst_n & s_axil_awvalid & s_axil_wvalid & ~bvalid;
    assign s_axil_awready = accept_write;
    assign s_axil_wready = accept_write;
    assign write_word = s_axil_awaddr[11:2];

    assign control_hit = accept_write & (write_word == 10'd1);
    assign step_hit = accept_write & (write_word == 10'd2);
    assign length_hit = accept_write & (write_word == 10'd3);

    for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_seed_hit
        assign seed_hit[channel] = accept_write & (write_word == 10'(8 + channel));
    end

    assign write_error = ~(control_hit | step_hit | length_hit | (|seed_hit));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bvalid <= 1'b0;
            bresp_error <= 1'b0;
        end else begin
            if (accept_write) begin
                bvalid <= 1'b1;
                bresp_error <= write_error;
            end else if (s_axil_bready) begin
                bvalid <= 1'b0;
            end
        end
    end

    assign s_axil_bvalid = bvalid;
    assign s_axil_bresp = {bresp_error, 1'b0};

    // Configuration registers
    // The core samples these, so they reset through D with their clock
    // gates open during reset.
    assign control_view = 32'({control[CONTROL_WIDTH-1 -: 3], 4'(control[NUM_CHANNELS:1]), 3'd0, control[0]});
    assign step_view = {4'd0, step[16:13], 4'd0, step[12:9], 3'd0, step[8:4], 4'd0, step[3:0]};

    // Bytes with their strobe low keep their old value
    assign control_mask = {{3{s_axil_wstrb[1]}}, {NUM_CHANNELS{s_axil_wstrb[0]}}, s_axil_wstrb[0]};
    assign control_written = {s_axil_wdata[10:8], s_axil_wdata[4 +: NUM_CHANNELS], s_axil_wdata[0]};
    assign step_mask = {{4{s_axil_wstrb[3]}}, {4{s_axil_wstrb[2]}}, {5{s_axil_wstrb[1]}}, {4{s_axil_wstrb[0]}}};
    assign step_written = {s_axil_wdata[27:24], s_axil_wdata[19:16], s_axil_wdata[12:8], s_axil_wdata[3:0]};
    assign length_mask = {8{s_axil_wstrb[0]}};
    assign length_written = s_axil_wdata[7:0];
    assign seed_mask = {{7{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

    gated_register #(.WIDTH(CONTROL_WIDTH)) u_control (
        .clk    (clk),
        .rst_n  (1'b1),
        .scan_en(scan_en),
        .enable (control_hit | ~rst_n),
        .d      (rst_n ? (control & ~control_mask) | (control_written & control_mask) : CONTROL_RESET),
        .q      (control)
    );

    gated_register #(.WIDTH(17)) u_step (
        .clk    (clk),
        .rst_n  (1'b1),
        .scan_en(scan_en),
        .enable (step_hit | ~rst_n),
        .d      (rst_n ? (step & ~step_mask) | (step_written & step_mask) : STEP_RESET),
        .q      (step)
    );

    gated_register #(.WIDTH(8)) u_chirp_length (
        .clk    (clk),
        .rst_n  (1'b1),
        .scan_en(scan_en),
        .enable (length_hit | ~rst_n),
        .d      (rst_n ? (chirp_length & ~length_mask) | (length_written & length_mask) : 8'hFF),
        .q      (chirp_length)
    );

    // A seed that would become zero is not written, so the LFSR never locks
    for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_seed
        localparam logic [22:0] SEED_RESET = 23'h40_0001 + 23'(channel);

        logic [22:0] seed;
        logic [22:0] seed_merged;

        assign seed = pn_seed[23*channel +: 23];
        assign seed_merged = (seed & ~seed_mask) | (s_axil_wdata[22:0] & seed_mask);

        gated_register #(.WIDTH(23)) u_seed (
            .clk    (clk),
            .rst_n  (1'b1),
            .scan_en(scan_en),
            .enable ((seed_hit[channel] & (|seed_merged)) | ~rst_n),
            .d      (rst_n ? seed_merged : SEED_RESET),
            .q      (pn_seed[23*channel +: 23])
        );
    end

    assign capture = control[0];
    assign pn_enable = control[NUM_CHANNELS:1];
    assign adapt_elem = control[NUM_CHANNELS+1];
    assign adapt_lms = control[NUM_CHANNELS+2];
    assign adapt_comb = control[NUM_CHANNELS+3];
    assign elem_shift = step[3:0];
    assign lms_shift = step[8:4];
    assign offset_shift = step[12:9];
    assign gain_shift = step[16:13];

    // Read handshake
    assign s_axil_arready = rst_n & ~read_pending & ~rvalid;
    assign accept_read = s_axil_arvalid & s_axil_arready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            rvalid <= 1'b0;
            rresp_error <= 1'b0;
        end else begin
            read_pending <= accept_read;
            if (read_pending) begin
                rvalid <= 1'b1;
                rresp_error <= ~read_mapped | (read_core & ~core_ready);
            end else if (s_axil_rready) begin
                rvalid <= 1'b0;
            end
        end
    end

    assign s_axil_rvalid = rvalid;
    assign s_axil_rresp = {rresp_error, 1'b0};

    // Read address, also the core's read index, so it resets through D
    gated_register #(.WIDTH(10)) u_read_word (
        .clk    (clk),
        .rst_n  (1'b1),
        .scan_en(scan_en),
        .enable (accept_read | ~rst_n),
        .d      (rst_n ? s_axil_araddr[11:2] : 10'd0),
        .q      (read_word)
    );

    assign read_index = read_word[5:0];
    assign read_page = read_word[9:6];

    // Read mux
    always_comb begin
        read_mapped = 1'b0;
        read_core = 1'b0;
        read_value = '0;

        if (read_page == 4'd0) begin
            case (read_index)
                6'd0: begin
                    read_mapped = 1'b1;
                    read_value = ID;
                end
                6'd1: begin
                    read_mapped = 1'b1;
                    read_value = control_view;
                end
                6'd2: begin
                    read_mapped = 1'b1;
                    read_value = step_view;
                end
                6'd3: begin
                    read_mapped = 1'b1;
                    read_value = {24'd0, chirp_length};
                end
                6'd4, 6'd5, 6'd6: begin
                    read_mapped = 1'b1;
                    read_core = 1'b1;
                    read_value = status_data;
                end
                default: begin
                    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
                        if (read_index == 6'(8 + channel)) begin
                            read_mapped = 1'b1;
                            read_value = {9'd0, pn_seed[23*channel +: 23]};
                        end
                    end
                end
            endcase
        end

        for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
            if (read_page == 4'(4 + channel)) begin
                read_core = 1'b1;
                read_value = read_data[32*channel +: 32];
                read_mapped = (read_index <= 6'd30)
                    || (read_index >= 6'd32 && read_index <= 6'd46)
                    || read_index == 6'd48
                    || read_index == 6'd49;
            end
        end
    end

    gated_register #(.WIDTH(32)) u_rdata (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (read_pending),
        .d      ((read_mapped & ~(read_core & ~core_ready)) ? read_value : 32'd0),
        .q      (s_axil_rdata)
    );

endmodule
