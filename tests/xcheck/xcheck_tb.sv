// Reset from an unknown state, then no unknown control output

// Top and scan chain count, gaibandha_cal unless defined
`ifndef TOP
`define TOP gaibandha_cal
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 16
`endif

module xcheck_tb;
    timeunit 1ns;
    timeprecision 1ps;

    // Stimulus is sized for four channels at either top. gaibandha_cal takes the lower 180 select
    // bits and drives pn_out[2:0].
    localparam int NUM_CHANNELS = 4;
    localparam int SCAN_CHAINS = `SCAN_CHAINS;
    localparam realtime CORE_PERIOD = 6.25ns;
    localparam realtime AXIL_PERIOD = 12.5ns;
    localparam int RESET_CYCLES = 4;
    localparam int RUN_CYCLES = 800;
    localparam int MAX_SHOWN = 20;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CONTROL = 12'h004;
    localparam logic [11:0] ADDR_LENGTH = 12'h00C;
    localparam logic [11:0] ADDR_STATUS = 12'h010;
    localparam logic [11:0] ADDR_TAP = 12'h400;

    logic core_clk = 1'b0;
    logic axil_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axil_rst_n = 1'b0;
    logic [60*NUM_CHANNELS-1:0] mod_sel = '0;
    logic m_axis_tready = 1'b0;
    logic [11:0] s_axil_awaddr = '0;
    logic s_axil_awvalid = 1'b0;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0] s_axil_wstrb = '0;
    logic s_axil_wvalid = 1'b0;
    logic s_axil_bready = 1'b0;
    logic [11:0] s_axil_araddr = '0;
    logic s_axil_arvalid = 1'b0;
    logic s_axil_rready = 1'b0;

    wire [NUM_CHANNELS-1:0] pn_out;
    wire [63:0] m_axis_tdata;
    wire [7:0] m_axis_tkeep;
    wire m_axis_tvalid;
    wire m_axis_tlast;
    wire [1:0] m_axis_tdest;
    wire s_axil_awready;
    wire s_axil_wready;
    wire [1:0] s_axil_bresp;
    wire s_axil_bvalid;
    wire s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0] s_axil_rresp;
    wire s_axil_rvalid;
    wire [SCAN_CHAINS-1:0] scan_out;

    `TOP dut (
        .core_clk      (core_clk),
        .axil_clk      (axil_clk),
        .core_rst_n    (core_rst_n),
        .axil_rst_n    (axil_rst_n),
        .mod_sel       (mod_sel),
        .pn_out        (pn_out),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdest  (m_axis_tdest),
        .s_axil_awaddr (s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata  (s_axil_wdata),
        .s_axil_wstrb  (s_axil_wstrb),
        .s_axil_wvalid (s_axil_wvalid),
        .s_axil_wready (s_axil_wready),
        .s_axil_bresp  (s_axil_bresp),
        .s_axil_bvalid (s_axil_bvalid),
        .s_axil_bready (s_axil_bready),
        .s_axil_araddr (s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata  (s_axil_rdata),
        .s_axil_rresp  (s_axil_rresp),
        .s_axil_rvalid (s_axil_rvalid),
        .s_axil_rready (s_axil_rready),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       ({SCAN_CHAINS{1'b0}}),
        .scan_out      (scan_out)
    );

    // Clocks
    // Both rise together at every second core edge, starting at the first one.
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(CORE_PERIOD / 2);
        forever begin
            axil_clk = 1'b1;
            #(AXIL_PERIOD / 2);
            axil_clk = 1'b0;
            #(AXIL_PERIOD / 2);
        end
    end

    // Resets
    // Each pin is low from time zero for exactly its minimum length.
    initial #(RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
    initial #(RESET_CYCLES * AXIL_PERIOD) axil_rst_n = 1'b1;

    // The run must start from unknown registers, or it shows nothing
    initial begin
        #(CORE_PERIOD / 4);
        if (!$isunknown({m_axis_tvalid, s_axil_bvalid, s_axil_rvalid, s_axil_arready}))
            $fatal(1, "xcheck: outputs are known before the first clock edge, so the run did not start from X");
    end

    // Stream and modulator inputs
    always @(negedge core_clk) begin
        for (int word = 0; word < 60 * NUM_CHANNELS; word += 32)
            mod_sel[word +: 32] <= $urandom;
        m_axis_tready <= ($urandom % 4) != 0;
    end

    // Register traffic
    task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge axil_clk);
        s_axil_awaddr <= address;
        s_axil_wdata <= data;
        s_axil_wstrb <= 4'hF;
        s_axil_awvalid <= 1'b1;
        s_axil_wvalid <= 1'b1;
        do @(posedge axil_clk); while (s_axil_awready !== 1'b1);
        @(negedge axil_clk);
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_bready <= 1'b1;
        do @(posedge axil_clk); while (s_axil_bvalid !== 1'b1);
        @(negedge axil_clk);
        s_axil_bready <= 1'b0;
    endtask

    task automatic axil_read(input logic [11:0] address);
        @(negedge axil_clk);
        s_axil_araddr <= address;
        s_axil_arvalid <= 1'b1;
        do @(posedge axil_clk); while (s_axil_arready !== 1'b1);
        @(negedge axil_clk);
        s_axil_arvalid <= 1'b0;
        repeat ($urandom % 3) @(negedge axil_clk);
        s_axil_rready <= 1'b1;
        do @(posedge axil_clk); while (s_axil_rvalid !== 1'b1);
        @(negedge axil_clk);
        s_axil_rready <= 1'b0;
    endtask

    // A short odd chirp makes the readout run, padded last beats included
    initial begin
        wait (axil_rst_n === 1'b1);
        axil_write(ADDR_LENGTH, 32'h0000_0002);
        axil_write(ADDR_CONTROL, 32'h0000_07F1);
        forever begin
            axil_read(ADDR_ID);
            axil_read(ADDR_STATUS);
            axil_read(ADDR_TAP);
        end
    end

    // Checks
    int core_edges = 0;
    int axil_edges = 0;
    int unknowns = 0;

    function automatic void report(input string domain, input int edge_number, input string name,
                                   input string value);
        unknowns++;
        if (unknowns <= MAX_SHOWN)
            $display("xcheck: %s edge %0d after release (%0t): %s is %s", domain, edge_number, $realtime, name,
                     value);
    endfunction

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b1) begin
            core_edges++;
            if ($isunknown(pn_out)) report("core", core_edges, "pn_out", $sformatf("%b", pn_out));
            if ($isunknown(m_axis_tvalid)) report("core", core_edges, "m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
            if ($isunknown(m_axis_tlast)) report("core", core_edges, "m_axis_tlast", $sformatf("%b", m_axis_tlast));
            if ($isunknown(m_axis_tkeep)) report("core", core_edges, "m_axis_tkeep", $sformatf("%b", m_axis_tkeep));
            if ($isunknown(m_axis_tdest)) report("core", core_edges, "m_axis_tdest", $sformatf("%b", m_axis_tdest));
        end
    end

    // scan_out is left out. In a netlist it carries the last flop of each
    // chain, which holds data (read data of an SRAM, say) and may be unknown
    // in functional mode; the scan shift simulation checks it in shift.
    always @(posedge axil_clk) begin
        if (axil_rst_n === 1'b1) begin
            axil_edges++;
            if ($isunknown(s_axil_awready)) report("axil", axil_edges, "s_axil_awready", $sformatf("%b", s_axil_awready));
            if ($isunknown(s_axil_wready)) report("axil", axil_edges, "s_axil_wready", $sformatf("%b", s_axil_wready));
            if ($isunknown(s_axil_bvalid)) report("axil", axil_edges, "s_axil_bvalid", $sformatf("%b", s_axil_bvalid));
            if ($isunknown(s_axil_arready)) report("axil", axil_edges, "s_axil_arready", $sformatf("%b", s_axil_arready));
            if ($isunknown(s_axil_rvalid)) report("axil", axil_edges, "s_axil_rvalid", $sformatf("%b", s_axil_rvalid));
            if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
                report("axil", axil_edges, "s_axil_bresp", $sformatf("%b", s_axil_bresp));
            if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp))
                report("axil", axil_edges, "s_axil_rresp", $sformatf("%b", s_axil_rresp));
        end
    end

    int beats = 0;
    int reads = 0;

    always @(posedge core_clk)
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
            beats++;

    always @(posedge axil_clk)
        if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
            reads++;

    // Result
    initial begin
        $timeformat(-9, 3, " ns", 0);
        wait (core_rst_n === 1'b1 && axil_rst_n === 1'b1);
        repeat (RUN_CYCLES) @(posedge core_clk);
        #1;
        $display("xcheck: %0d core edges and %0d axil edges after release, %0d stream beats, %0d register reads",
                 core_edges, axil_edges, beats, reads);
        if (unknowns != 0)
            $fatal(1, "xcheck: %0d unknown control outputs", unknowns);
        $display("xcheck: no unknown control output");
        $finish;
    end

endmodule
