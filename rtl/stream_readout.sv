// The readout reads the handed-over banks channel by channel, one word per
// cycle, and packs two words of one channel into each 64-bit beat. Beats
// wait in a registered output stage of four entries, so m_axis_tready
// reaches only the load and hold logic of that stage. A read that completes
// a beat is issued only while the beats in flight and in the output stage
// leave room for it.

module stream_readout #(
    parameter int NUM_CHANNELS = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    // Completed banks from the chirp controller
    input  logic                       hand_over,
    input  logic                       hand_over_bank,
    input  logic [7:0]                 hand_over_length,
    output logic                       busy,

    // Buffer read port
    output logic [NUM_CHANNELS-1:0]    read_enable,
    output logic                       read_bank,
    output logic [7:0]                 read_address,
    input  logic [32*NUM_CHANNELS-1:0] read_data,

    // Stream port
    output logic [63:0]                m_axis_tdata,
    output logic [7:0]                 m_axis_tkeep,
    output logic                       m_axis_tvalid,
    input  logic                       m_axis_tready,
    output logic                       m_axis_tlast,
    output logic [1:0]                 m_axis_tdest
);

    localparam int STAGES = 3;
    localparam int ENTRIES = 3;
    localparam int BEAT_WIDTH = 68;
    localparam logic [1:0] LAST_CHANNEL = 2'(NUM_CHANNELS - 1);

    typedef struct packed {
        logic       valid;
        logic [1:0] channel;
        logic       beat_end;
        logic       tail;
        logic       chirp_end;
    } tag_t;

    logic [1:0]            channel;
    logic [7:0]            length;
    logic                  word_last;
    logic                  beat_end;
    logic                  room;
    logic                  issue;
    tag_t                  issue_tag;
    tag_t                  tag [1:STAGES];
    logic [2:0]            in_flight;
    logic [2:0]            occupancy;

    logic [31:0]           word;
    logic [31:0]           low_word;
    logic                  push;
    logic [BEAT_WIDTH-1:0] incoming;

    logic                  output_free;
    logic                  fifo_empty;
    logic                  fifo_pop;
    logic                  fifo_push;
    logic [1:0]            fifo_count;
    logic [1:0]            fifo_read;
    logic [1:0]            fifo_write;
    logic [BEAT_WIDTH-1:0] fifo_entry [ENTRIES];
    logic [BEAT_WIDTH-1:0] fifo_head;
    logic [BEAT_WIDTH-1:0] output_beat;
    logic                  keep_upper;

    // Read issue
    assign word_last = (read_address == length);
    assign beat_end = read_address[0] | word_last;
    assign room = (in_flight + occupancy) <= 3'd3;
    assign issue = busy & (room | ~beat_end);

    for (genvar index = 0; index < NUM_CHANNELS; index++) begin : g_enable
        assign read_enable[index] = issue & (channel == 2'(index));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            read_bank <= 1'b0;
        end else begin
            if (hand_over) begin
                busy <= 1'b1;
                read_bank <= hand_over_bank;
            end else if (issue & word_last & (channel == LAST_CHANNEL)) begin
                busy <= 1'b0;
            end
        end
    end

    gated_register #(.WIDTH(8)) u_length (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (hand_over),
        .d      (hand_over_length),
        .q      (length)
    );

    gated_register #(.WIDTH(8)) u_address (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (hand_over | issue),
        .d      ((hand_over | word_last) ? 8'd0 : read_address + 8'd1),
        .q      (read_address)
    );

    gated_register #(.WIDTH(2)) u_channel (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (hand_over | (issue & word_last)),
        .d      (hand_over ? 2'd0 : channel + 2'd1),
        .q      (channel)
    );

    // Tags through the SRAM and capture stages
    assign issue_tag = '{
        valid:     issue,
        channel:   channel,
        beat_end:  beat_end,
        tail:      word_last & ~read_address[0],
        chirp_end: word_last
    };

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= STAGES; stage++) begin
                tag[stage] <= '0;
            end
        end else begin
            tag[1] <= issue_tag;
            for (int stage = 2; stage <= STAGES; stage++) begin
                tag[stage] <= tag[stage-1];
            end
        end
    end

    always_comb begin
        in_flight = '0;
        for (int stage = 1; stage <= STAGES; stage++) begin
            in_flight = in_flight + {2'd0, tag[stage].valid & tag[stage].beat_end};
        end
    end

    assign occupancy = {1'b0, fifo_count} + {2'd0, m_axis_tvalid};

    // Beat packing
    always_comb begin
        word = '0;
        for (int index = 0; index < NUM_CHANNELS; index++) begin
            if (tag[STAGES].channel == 2'(index)) begin
                word = read_data[32*index +: 32];
            end
        end
    end

    assign push = tag[STAGES].valid & tag[STAGES].beat_end;
    assign incoming = {
        tag[STAGES].tail ? 32'd0 : word,
        tag[STAGES].tail ? word : low_word,
        ~tag[STAGES].tail,
        tag[STAGES].chirp_end,
        tag[STAGES].channel
    };

    gated_register #(.WIDTH(32)) u_low_word (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (tag[STAGES].valid & ~tag[STAGES].beat_end),
        .d      (word),
        .q      (low_word)
    );

    // Output stage
    // The room check uses registered state only, so a beat keeps its place
    // from its last read until the edge after it leaves. Four entries keep
    // one read per cycle even when every read ends a beat (L = 1).
    assign output_free = ~m_axis_tvalid | m_axis_tready;
    assign fifo_empty = (fifo_count == 2'd0);
    assign fifo_pop = output_free & ~fifo_empty;
    assign fifo_push = push & ~(output_free & fifo_empty);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            fifo_count <= '0;
            fifo_read <= '0;
            fifo_write <= '0;
        end else begin
            if (output_free) begin
                m_axis_tvalid <= ~fifo_empty | push;
            end
            fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
            if (fifo_pop) begin
                fifo_read <= (fifo_read == 2'(ENTRIES - 1)) ? 2'd0 : fifo_read + 2'd1;
            end
            if (fifo_push) begin
                fifo_write <= (fifo_write == 2'(ENTRIES - 1)) ? 2'd0 : fifo_write + 2'd1;
            end
        end
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        gated_register #(.WIDTH(BEAT_WIDTH)) u_entry (
            .clk    (clk),
            .rst_n  (rst_n),
            .scan_en(scan_en),
            .enable (fifo_push & (fifo_write == 2'(entry))),
            .d      (incoming),
            .q      (fifo_entry[entry])
        );
    end

    always_comb begin
        fifo_head = fifo_entry[0];
        for (int entry = 1; entry < ENTRIES; entry++) begin
            if (fifo_read == 2'(entry)) begin
                fifo_head = fifo_entry[entry];
            end
        end
    end

    gated_register #(.WIDTH(BEAT_WIDTH)) u_output (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .enable (output_free & (~fifo_empty | push)),
        .d      (fifo_empty ? incoming : fifo_head),
        .q      (output_beat)
    );

    assign m_axis_tdata = output_beat[67:4];
    assign keep_upper = output_beat[3];
    assign m_axis_tkeep = {{4{keep_upper}}, 4'hF};
    assign m_axis_tlast = output_beat[2];
    assign m_axis_tdest = output_beat[1:0];

endmodule
