// Top-level testbench of gaibandha_cal and gaibandha_cal_x4, checked against the case files in tests/cases

// Top and channel count, set by the bench's defines
`ifndef NUM_CHANNELS
`define NUM_CHANNELS 3
`endif
`ifndef TOP
`define TOP gaibandha_cal
`endif

// A level whose cases stand in a set of their own names its folder under tests/cases (CASE_SET)
`define CASE_TEXT(name) `"name`"

module gaibandha_cal_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_CHANNELS = `NUM_CHANNELS;
  // gaibandha_cal_x4 fixes 18 chains
  localparam int SCAN_CHAINS = (NUM_CHANNELS == 4) ? 18 : 16;
  localparam int SELECT_BITS = 60 * NUM_CHANNELS;
  localparam int NUM_CONFIG = 3 + NUM_CHANNELS;

  localparam int MAX_EDGES = 49152;
  localparam int MAX_SAMPLES = 6144;
  localparam int MAX_CHIRPS = 4096;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_SHOWN = 40;
  localparam int FAR = 1 << 30;
  localparam int ELEMENTS = 15;
  localparam int MAX_CHECKPOINTS = 64;
  localparam int SCAN_SHIFT_EDGES = 64;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_LENGTH = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_DROPS = 12'h014;
  localparam logic [11:0] ADDR_CHIRPS = 12'h018;
  localparam logic [11:0] ADDR_SEED = 12'h020;
  localparam logic [11:0] ADDR_WINDOW = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4743_4100 + NUM_CHANNELS;
  // CONTROL resets with its three adapt bits set in release 1.1, whose cases are the three-channel set, and to 0
  // at the levels of the other sets. The value follows the case set, not the RTL's ADAPT_RESET_CLEAR: the ECO
  // level sets that define inside its patched copy, which a netlist doesn't carry, and the bench's own checks of
  // the reset value should not take it from the switch that they test.
`ifdef CASE_SET
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0000;
`else
  localparam logic [31:0] CONTROL_RESET = (NUM_CHANNELS == 3) ? 32'h0000_0700 : 32'h0000_0000;
`endif
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0701 | (((32'h1 << NUM_CHANNELS) - 1) << 4);
  localparam logic [31:0] STEP_RESET = 32'h0808_0C08;
  localparam logic [31:0] STEP_MASK = 32'h0F0F_1F0F;
  localparam logic [31:0] LENGTH_RESET = 32'h0000_00FF;
  localparam logic [31:0] LENGTH_MASK = 32'h0000_00FF;
  localparam logic [31:0] SEED_RESET = 32'h0040_0001;
  localparam logic [31:0] SEED_MASK = 32'h007F_FFFF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [SELECT_BITS-1:0] mod_sel = '0;
  wire [NUM_CHANNELS-1:0] pn_out;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tlast;
  wire [1:0] m_axis_tdest;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  // High until the prologue, so that the pins hold both internal resets low from time zero. From a random start
  // the core synchronizer could otherwise be low before the first edge and release the reset at it. The LMS tap
  // checks arm at that edge and would judge it, with tap values that no reset has cleared and no earlier sample.
  logic scan_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  `TOP dut (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .mod_sel        (mod_sel),
    .pn_out         (pn_out),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string next_cases = "";
  string case_note = "";
  real period_ns = 6.25;
  int ready_mode = 0;
  int ready_window = 256;
  int ready_stretch = 0;
  int ready_spread = 0;
  int ready_step = 3;
  int ready_start = 0;
  bit drops_required = 1'b0;
  bit measure_throughput = 1'b0;
  int watchdog_edges = 0;

  // case files
  logic [SELECT_BITS+3:0] stim_mem [MAX_EDGES];
  logic [7:0] pn_mem [MAX_EDGES];
  logic [23:0] out_mem [NUM_CHANNELS * MAX_SAMPLES];
  logic [43:0] chirp_mem [MAX_CHIRPS];
  logic [83:0] event_mem [MAX_EVENTS];
  int case_edges = 0;
  int sample_count = 0;
  int chirp_count = 0;
  int event_count = 0;
  int chirp_seq [MAX_CHIRPS];
  int chirp_q0 [MAX_CHIRPS];
  int chirp_length [MAX_CHIRPS];
  int chirp_done [MAX_CHIRPS];
  bit chirp_drop [MAX_CHIRPS];
  int event_edge [MAX_EVENTS];
  int event_op [MAX_EVENTS];
  logic [11:0] event_addr [MAX_EVENTS];
  logic [31:0] event_data [MAX_EVENTS];
  int first_event_edge = 0;

  // convergence of the element estimates: targets and least fall of each modulator, and what every read returned
  bit check_convergence = 1'b0;
  logic [35:0] target_mem [NUM_CHANNELS * 2 * ELEMENTS];
  logic [35:0] fall_mem [NUM_CHANNELS * 2];
  logic [31:0] read_value [MAX_EVENTS];
  bit read_answered [MAX_EVENTS];

  // clocks, edge count and an image of the two reset synchronizers
  int edge_count = 0;
  logic [1:0] core_sync = 2'b00;
  logic [1:0] axil_sync = 2'b00;
  int core_low_samples = 0;
  int axil_low_samples = 0;
  bit core_reset_acted = 1'b0;
  bit axil_reset_acted = 1'b0;

  // segment: the stretch in which the core follows the case from a fresh edge 0
  int base_edge = 0;
  bit segment_live = 1'b0;
  int segment_id = 0;
  int pn_model_until = FAR;
  int pn_zero_from = FAR;
  bit expect_quiet = 1'b0;
  bit scan_reset_active = 1'b0;
  int replay_threads = 0;

  // configuration as written, with the value before the last change for reads that meet a write
  logic [31:0] shadow [NUM_CONFIG];
  logic [31:0] shadow_before [NUM_CONFIG];
  int shadow_edge [NUM_CONFIG];
  logic [31:0] initial_config [NUM_CONFIG];

  // stream state
  int stream_channel = 0;
  int stream_beat = 0;
  int stream_entry = -1;
  int stream_seq = 0;
  int stream_length = 0;
  int stream_first_beats = 0;
  int chirp_pointer = 0;
  int chirps_delivered = 0;
  int listed_missing = 0;
  int seq_total = 0;
  int seq_last = -1;
  int seq_gaps = 0;
  bit stalled = 1'b0;
  logic [63:0] held_data = '0;
  logic [7:0] held_keep = '0;
  logic held_last = 1'b0;
  logic [1:0] held_dest = '0;
  int idle_edges = 0;
  int last_beat_edge [MAX_CHIRPS];
  int last_beat_length [MAX_CHIRPS];
  int last_beat_seq [MAX_CHIRPS];
  int last_beat_count = 0;

  // tallies
  int error_count = 0;
  int beat_count = 0;
  int stall_count = 0;
  int write_count = 0;
  int read_count = 0;
  int aborted_count = 0;
  int pn_checked = 0;
  int sample_words = 0;
  bit finished = 1'b0;
  bit unknown_core_seen = 1'b0;
  bit unknown_axil_seen = 1'b0;
  bit unknown_scan_seen = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_SHOWN)
      $display("ERROR run %s%s, edge %0d (absolute %0d): %s", test_name, case_note, edge_count - base_edge, edge_count,
               message);
    else if (error_count == MAX_SHOWN + 1)
      $display("ERROR run %s: further failures are counted but not shown", test_name);
  endfunction

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      2'b00: return "OKAY";
      2'b01: return "EXOKAY";
      2'b10: return "SLVERR";
      2'b11: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  function automatic int even_at_or_after(input int edge_number);
    return edge_number + (edge_number & 1);
  endfunction

  function automatic int max_of(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // configuration registers
  function automatic int config_index(input logic [11:0] address);
    if (address == ADDR_CONTROL) return 0;
    if (address == ADDR_STEP) return 1;
    if (address == ADDR_LENGTH) return 2;
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (address == ADDR_SEED + 12'(4 * c)) return 3 + c;
    return -1;
  endfunction

  function automatic logic [11:0] config_address(input int index);
    case (index)
      0: return ADDR_CONTROL;
      1: return ADDR_STEP;
      2: return ADDR_LENGTH;
      default: return ADDR_SEED + 12'(4 * (index - 3));
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0: return CONTROL_RESET;
      1: return STEP_RESET;
      2: return LENGTH_RESET;
      default: return SEED_RESET + 32'(index - 3);
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0: return CONTROL_MASK;
      1: return STEP_MASK;
      2: return LENGTH_MASK;
      default: return SEED_MASK;
    endcase
  endfunction

  function automatic logic [31:0] merge_write(input int index, input logic [31:0] old, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] bytes;
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) bytes[8*b +: 8] = {8{strobe[b]}};
    merged = ((old & ~bytes) | (data & bytes)) & config_mask(index);
    if (index >= 3 && merged == '0) return old;
    return merged;
  endfunction

  function automatic void shadow_write(input int index, input logic [31:0] data, input logic [3:0] strobe,
                                       input int at_edge);
    shadow_before[index] = shadow[index];
    shadow[index] = merge_write(index, shadow[index], data, strobe);
    shadow_edge[index] = at_edge;
  endfunction

  function automatic void shadow_reset(input int at_edge);
    for (int i = 0; i < NUM_CONFIG; i++) begin
      shadow_before[i] = shadow[i];
      shadow[i] = reset_value(i);
      shadow_edge[i] = at_edge;
    end
  endfunction

  function automatic logic [31:0] shadow_at(input int index, input int at_edge);
    return (shadow_edge[index] > at_edge) ? shadow_before[index] : shadow[index];
  endfunction

  // case data
  function automatic logic [17:0] model_sample(input int channel, input int index);
    return out_mem[channel * MAX_SAMPLES + index][17:0];
  endfunction

  function automatic int completions_until(input int segment_edge);
    int count = 0;
    for (int i = 0; i < chirp_count; i++)
      if (chirp_done[i] <= segment_edge) count++;
    return count;
  endfunction

  function automatic bit event_near(input int op, input int low, input int high);
    for (int i = 0; i < event_count; i++)
      if (event_op[i] == op && event_edge[i] >= low && event_edge[i] <= high) return 1'b1;
    return 1'b0;
  endfunction

  task automatic load_convergence(input string folder);
    for (int i = 0; i < NUM_CHANNELS * 2 * ELEMENTS; i++) target_mem[i] = {4'hF, 32'h0};
    for (int i = 0; i < NUM_CHANNELS * 2; i++) fall_mem[i] = {4'hF, 32'h0};
    $readmemh({folder, "targets.hex"}, target_mem);
    $readmemh({folder, "fall.hex"}, fall_mem);
    for (int i = 0; i < NUM_CHANNELS * 2 * ELEMENTS; i++)
      if (target_mem[i][35:32] != 4'h0) begin
        fail($sformatf("%stargets.hex is missing or has fewer than %0d lines", folder, NUM_CHANNELS * 2 * ELEMENTS));
        break;
      end
    for (int i = 0; i < NUM_CHANNELS * 2; i++)
      if (fall_mem[i][35:32] != 4'h0 || fall_mem[i][31:0] == 32'h0) begin
        fail($sformatf("%sfall.hex is missing, short or holds a zero", folder));
        break;
      end
  endtask

  task automatic load_case(input string name);
    string folder;
    int count;
    int busy_until;
`ifdef CASE_SET
    folder = {"tests/cases/", `CASE_TEXT(`CASE_SET), "/", name, "/"};
`else
    if (NUM_CHANNELS == 3) folder = {"tests/cases/", name, "/"};
    else folder = $sformatf("tests/cases/x%0d/%s/", NUM_CHANNELS, name);
`endif
    for (int i = 0; i < MAX_EDGES; i++) begin
      stim_mem[i] = {4'hF, {SELECT_BITS{1'b0}}};
      pn_mem[i] = 8'hFF;
    end
    for (int i = 0; i < NUM_CHANNELS * MAX_SAMPLES; i++) out_mem[i] = 24'hFFFFFF;
    for (int i = 0; i < MAX_CHIRPS; i++) chirp_mem[i] = {4'hF, 40'h0};
    for (int i = 0; i < MAX_EVENTS; i++) event_mem[i] = {4'hF, 80'h0};

    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "pn.hex"}, pn_mem);
    for (int c = 0; c < NUM_CHANNELS; c++)
      $readmemh($sformatf("%sout_c%0d.hex", folder, c), out_mem, c * MAX_SAMPLES);
    $readmemh({folder, "chirps.hex"}, chirp_mem);
    $readmemh({folder, "events.hex"}, event_mem);

    case_edges = 0;
    while (case_edges < MAX_EDGES && stim_mem[case_edges][SELECT_BITS+3:SELECT_BITS] == 4'h0) case_edges++;
    count = 0;
    while (count < MAX_EDGES && pn_mem[count] != 8'hFF) begin
      if (pn_mem[count] >= 8'(1 << NUM_CHANNELS))
        fail($sformatf("%spn.hex line %0d has more than %0d channels", folder, count, NUM_CHANNELS));
      count++;
    end
    if (case_edges == 0 || case_edges >= MAX_EDGES)
      fail($sformatf("%sstim.hex is missing, empty or longer than %0d edges", folder, MAX_EDGES - 1));
    if (count != case_edges)
      fail($sformatf("%spn.hex has %0d lines against %0d in stim.hex", folder, count, case_edges));

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      count = 0;
      while (count < MAX_SAMPLES && out_mem[c * MAX_SAMPLES + count] != 24'hFFFFFF) count++;
      if (count == 0 || count >= MAX_SAMPLES)
        fail($sformatf("%sout_c%0d.hex is missing, empty or longer than %0d samples", folder, c, MAX_SAMPLES - 1));
      if (c == 0) sample_count = count;
      else if (count != sample_count)
        fail($sformatf("%sout_c%0d.hex has %0d samples against %0d in out_c0.hex", folder, c, count, sample_count));
    end

    chirp_count = 0;
    while (chirp_count < MAX_CHIRPS && chirp_mem[chirp_count][43:40] == 4'h0) begin
      chirp_seq[chirp_count] = int'(chirp_mem[chirp_count][39:32]);
      chirp_q0[chirp_count] = int'(chirp_mem[chirp_count][31:8]);
      chirp_length[chirp_count] = int'(chirp_mem[chirp_count][7:0]) + 1;
      chirp_done[chirp_count] = 8 * (chirp_q0[chirp_count] + chirp_length[chirp_count] - 1) + 17;
      if (chirp_q0[chirp_count] + chirp_length[chirp_count] > sample_count)
        fail($sformatf("chirp %0d of chirps.hex reaches past the samples of out_c0.hex", chirp_count));
      chirp_count++;
    end
    if (chirp_count == 0 || chirp_count >= MAX_CHIRPS)
      fail($sformatf("%schirps.hex is missing, empty or too long", folder));

    // With m_axis_tready high the readout reads one word per cycle from the edge after the hand-over, so it
    // stays busy up to edge H + N * L, and a chirp that completes by then is dropped.
    busy_until = -FAR;
    for (int i = 0; i < chirp_count; i++) begin
      chirp_drop[i] = (chirp_done[i] <= busy_until);
      if (!chirp_drop[i]) busy_until = chirp_done[i] + NUM_CHANNELS * chirp_length[i];
    end

    event_count = 0;
    first_event_edge = 0;
    while (event_count < MAX_EVENTS && event_mem[event_count][83:80] == 4'h0) begin
      event_edge[event_count] = $signed(event_mem[event_count][79:48]);
      event_op[event_count] = int'(event_mem[event_count][47:44]);
      event_addr[event_count] = event_mem[event_count][43:32];
      event_data[event_count] = event_mem[event_count][31:0];
      if (event_op[event_count] < 1 || event_op[event_count] > 3)
        fail($sformatf("event %0d has the unknown operation %0d", event_count, event_op[event_count]));
      if (event_op[event_count] != 2 && (event_edge[event_count] & 1) != 0)
        fail($sformatf("event %0d is set on the odd edge %0d", event_count, event_edge[event_count]));
      if (event_edge[event_count] < 0 && event_op[event_count] != 1)
        fail($sformatf("event %0d before edge 0 is not a write", event_count));
      if (event_count > 0 && event_edge[event_count] < event_edge[event_count - 1])
        fail($sformatf("event %0d is out of time order", event_count));
      if (event_edge[event_count] < first_event_edge) first_event_edge = event_edge[event_count];
      event_count++;
    end
    if (event_count >= MAX_EVENTS) fail($sformatf("%sevents.hex is too long", folder));

    for (int i = 0; i < NUM_CONFIG; i++) initial_config[i] = reset_value(i);
    if (check_convergence) load_convergence(folder);

    for (int i = 0; i < event_count; i++)
      if (event_op[i] == 1 && event_edge[i] < 0 && config_index(event_addr[i]) >= 0)
        initial_config[config_index(event_addr[i])] =
          merge_write(config_index(event_addr[i]), initial_config[config_index(event_addr[i])], event_data[i], 4'hF);

    $display("case %s: %0d edges, %0d samples per channel, %0d chirps, %0d events", name, case_edges, sample_count,
             chirp_count, event_count);
  endtask

  // clocks and the synchronizer image
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.25;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      core_sync = {core_sync[0], core_rst_n};
      core_low_samples = core_rst_n ? 0 : core_low_samples + 1;
      if (core_low_samples >= 2 && edge_count > 6) core_reset_acted = 1'b1;
      if (edge_count % 2 == 0) begin
        axil_sync = {axil_sync[0], axil_rst_n};
        axil_low_samples = axil_rst_n ? 0 : axil_low_samples + 1;
        if (axil_low_samples >= 2 && edge_count > 6) axil_reset_acted = 1'b1;
      end
      core_clk = 1'b1;
      axil_clk = (edge_count % 2 == 0);
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  function automatic bit core_in_reset();
    return core_reset_acted && !core_sync[1];
  endfunction

  function automatic bit core_running();
    return core_reset_acted && core_sync[1];
  endfunction

  function automatic bit axil_in_reset();
    return axil_reset_acted && !axil_sync[1];
  endfunction

  // waits for the low phase that follows edge abs_edge
  task automatic wait_until(input int abs_edge);
    while (edge_count < abs_edge || core_clk) @(negedge core_clk);
  endtask

  // stream
  function automatic bit ready_for(input int segment_edge);
    int phase;
    case (ready_mode)
      1: begin
        // (7 - N) * L low cycles in every 8L from the edge after each hand-over: half in one stretch right
        // away, half on every third cycle after it, out of step with the two cycles of a beat
        phase = ((segment_edge - ready_start) % ready_window + ready_window) % ready_window;
        if (phase < ready_stretch) return 1'b0;
        phase = phase - ready_stretch;
        return !(phase < ready_step * ready_spread && phase % ready_step == ready_step - 1);
      end
      2: return !(segment_edge >= 1500 && segment_edge < 5500);
      default: return 1'b1;
    endcase
  endfunction

  function automatic void reset_stream();
    stream_channel = 0;
    stream_beat = 0;
    stream_entry = -1;
    stream_length = 0;
    stream_first_beats = 0;
    chirp_pointer = 0;
    chirps_delivered = 0;
    listed_missing = 0;
    seq_total = 0;
    seq_last = -1;
    seq_gaps = 0;
    stalled = 1'b0;
    last_beat_count = 0;
  endfunction

  function automatic void check_word(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s: got 0x%08h, expected 0x%08h", what, got, want));
  endfunction

  function automatic void take_beat(input logic [63:0] data, input logic [7:0] keep, input logic last,
                                    input logic [1:0] dest, input int beat_edge);
    logic [31:0] low;
    logic [31:0] high;
    logic want_last;
    int index;
    int found;
    int gap;
    string where;

    low = data[31:0];
    high = data[63:32];
    beat_count++;
    if (expect_quiet) fail("stream beat while the core runs with the reset configuration");

    // first beat of a chirp
    if (stream_channel == 0 && stream_beat == 0) begin
      stream_seq = int'(low[26:19]);
      if (seq_last < 0) begin
        seq_total = stream_seq + 1;
        seq_gaps = stream_seq;
      end else begin
        gap = (stream_seq - seq_last - 1) & 255;
        seq_gaps += gap;
        seq_total += gap + 1;
      end
      seq_last = stream_seq;

      found = -1;
      for (int i = chirp_pointer; i < chirp_count && i < chirp_pointer + 300; i++)
        if (chirp_seq[i] == stream_seq) begin
          found = i;
          break;
        end
      if (found >= 0) begin
        for (int i = chirp_pointer; i < found; i++) begin
          listed_missing++;
          if (ready_mode != 2 && !chirp_drop[i])
            fail($sformatf("chirp %0d of the case (sequence number %0d) was not delivered", i, chirp_seq[i]));
        end
        if (chirp_drop[found])
          fail($sformatf("chirp %0d of the case (sequence number %0d) delivered, but the readout was busy when it completed",
                         found, stream_seq));
        chirp_pointer = found + 1;
        stream_entry = found;
        stream_length = chirp_length[found];
      end else begin
        if (chirp_pointer < chirp_count)
          fail($sformatf("chirp with sequence number %0d delivered, the case's next is %0d", stream_seq,
                         chirp_seq[chirp_pointer]));
        stream_entry = -1;
        stream_length = 0;
      end
    end

    where = $sformatf("sequence number %0d, channel %0d, beat %0d", stream_seq, stream_channel, stream_beat);
    if (dest !== 2'(stream_channel)) fail($sformatf("%s: m_axis_tdest is %0d", where, dest));

    if (stream_entry >= 0) begin
      index = chirp_q0[stream_entry] + 2 * stream_beat;
      check_word({where, ", lower word"}, low, {5'b0, 8'(stream_seq), 1'b1, model_sample(stream_channel, index)});
      if (2 * stream_beat + 1 < stream_length) begin
        check_word({where, ", upper word"}, high,
                   {5'b0, 8'(stream_seq), 1'b1, model_sample(stream_channel, index + 1)});
        if (keep !== 8'hFF) fail($sformatf("%s: m_axis_tkeep is 0x%02h, expected 0xFF", where, keep));
        sample_words += 2;
      end else begin
        check_word({where, ", padding word"}, high, 32'h0);
        if (keep !== 8'h0F) fail($sformatf("%s: m_axis_tkeep is 0x%02h, expected 0x0F on a padded beat", where, keep));
        sample_words += 1;
      end
      want_last = (2 * stream_beat + 2 >= stream_length);
    end else begin
      // a chirp beyond the case: its layout only
      if (low[31:27] !== 5'b0 || low[18] !== 1'b1 || int'(low[26:19]) != stream_seq)
        fail($sformatf("%s: lower word 0x%08h breaks the word layout", where, low));
      if (keep === 8'hFF) begin
        if (high[31:27] !== 5'b0 || high[18] !== 1'b1 || int'(high[26:19]) != stream_seq)
          fail($sformatf("%s: upper word 0x%08h breaks the word layout", where, high));
      end else if (keep === 8'h0F) begin
        if (high !== 32'h0 || last !== 1'b1) fail($sformatf("%s: padded beat not zero or not last", where));
      end else begin
        fail($sformatf("%s: m_axis_tkeep is 0x%02h", where, keep));
      end
      if (stream_channel == 0) want_last = last;
      else want_last = (stream_beat + 1 == stream_first_beats);
    end
    if (last !== want_last) fail($sformatf("%s: m_axis_tlast is %0b, expected %0b", where, last, want_last));

    // advance
    if (want_last) begin
      if (stream_channel == 0) begin
        stream_first_beats = stream_beat + 1;
        if (stream_entry >= 0 && last_beat_count < MAX_CHIRPS) begin
          last_beat_edge[last_beat_count] = beat_edge;
          last_beat_length[last_beat_count] = stream_length;
          last_beat_seq[last_beat_count] = stream_seq;
          last_beat_count++;
        end
      end
      stream_beat = 0;
      if (stream_channel == NUM_CHANNELS - 1) begin
        stream_channel = 0;
        chirps_delivered++;
      end else begin
        stream_channel++;
      end
    end else begin
      stream_beat++;
    end
  endfunction

  // every port, at every core_clk low phase
  always @(negedge core_clk) begin : port_monitor
    int t;
    bit next_ready;
    t = edge_count - base_edge;

    // A scan shift loads the stream registers from SRAM read data that is still unknown, so it is not judged
    if (core_reset_acted && !scan_reset_active && !unknown_core_seen &&
        $isunknown({pn_out, m_axis_tdata, m_axis_tkeep, m_axis_tvalid, m_axis_tlast, m_axis_tdest})) begin
      unknown_core_seen = 1'b1;
      fail($sformatf("unknown value on a core_clk output after reset: pn_out %b tvalid %b tlast %b tdest %b tkeep %h tdata %h",
                     pn_out, m_axis_tvalid, m_axis_tlast, m_axis_tdest, m_axis_tkeep, m_axis_tdata));
    end
    if (axil_reset_acted && !scan_reset_active && !unknown_axil_seen &&
        $isunknown({s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata,
                    s_axil_rresp, s_axil_rvalid})) begin
      unknown_axil_seen = 1'b1;
      fail($sformatf("unknown value on an axil_clk output after reset: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                     s_axil_rresp, s_axil_rdata));
    end
    if (core_reset_acted && axil_reset_acted && !scan_reset_active && !unknown_scan_seen && $isunknown(scan_out)) begin
      unknown_scan_seen = 1'b1;
      fail($sformatf("unknown value on scan_out after reset: %b", scan_out));
    end

    if (axil_in_reset() && !scan_reset_active &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
         s_axil_rvalid !== 1'b0))
      fail($sformatf("AXI4-Lite handshake high while the axil_clk logic is in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));

    if (core_in_reset()) begin
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the core is in reset");
      if (pn_out !== '0) fail($sformatf("pn_out is %b while the core is in reset", pn_out));
      reset_stream();
    end else if (core_running() && !scan_reset_active) begin
      if (expect_quiet) begin
        if (pn_out !== '0) fail($sformatf("pn_out is %b with PN disabled by the reset configuration", pn_out));
      end else if (segment_live) begin
        if (t < 0) begin
          if (pn_out !== '0) fail($sformatf("pn_out is %b before edge 0", pn_out));
        end else if (t < case_edges && t <= pn_model_until) begin
          pn_checked++;
          if (pn_out !== pn_mem[t][NUM_CHANNELS-1:0])
            fail($sformatf("pn_out is %b, expected %b", pn_out, pn_mem[t][NUM_CHANNELS-1:0]));
        end else if (t >= pn_zero_from) begin
          if (pn_out !== '0) fail($sformatf("pn_out is %b after PN was disabled by the axil_clk reset", pn_out));
        end
      end

      if (stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tkeep !== held_keep ||
                      m_axis_tlast !== held_last || m_axis_tdest !== held_dest))
        fail($sformatf("stream output changed while m_axis_tready was low: tvalid %b tdata %h (held %h)",
                       m_axis_tvalid, m_axis_tdata, held_data));
    end

    // inputs for the next edge
    if (segment_live && t + 1 >= 0 && t + 1 < case_edges) mod_sel = stim_mem[t + 1][SELECT_BITS-1:0];
    else mod_sel = '0;
    next_ready = ready_for(t + 1);
    m_axis_tready = next_ready;

    if (core_running() && !scan_reset_active && m_axis_tvalid === 1'b1 && next_ready)
      take_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest, edge_count + 1);
    stalled = core_running() && !scan_reset_active && m_axis_tvalid === 1'b1 && !next_ready;
    if (stalled) stall_count++;
    held_data = m_axis_tdata;
    held_keep = m_axis_tkeep;
    held_last = m_axis_tlast;
    held_dest = m_axis_tdest;
    idle_edges = (m_axis_tvalid === 1'b1) ? 0 : idle_edges + 1;
  end

  // AXI4-Lite write. Valids rise in the low phase after edge start (an axil_clk edge), the handshake is
  // expected at edge target. With persist set, the write waits through an axil_clk reset.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int start, input int target, input logic [1:0] want_resp, input int bready_hold,
                            input bit persist, input string label, output bit done);
    int aw_edge;
    int w_edge;
    int deadline;
    int index;
    bit aw_hit;
    bit w_hit;
    bit resp_reported;
    done = 1'b0;

    if (start < edge_count) begin
      fail($sformatf("%s: write to 0x%03h for edge %0d could not be issued in time", label, address,
                     target - base_edge));
      start = edge_count;
    end
    wait_until(even_at_or_after(start));
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    aw_edge = -1;
    w_edge = -1;
    deadline = edge_count + 400;
    while (aw_edge < 0 || w_edge < 0) begin
      wait_until(edge_count + 1);
      if (!persist && axil_in_reset()) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        aborted_count++;
        return;
      end
      aw_hit = s_axil_awvalid && s_axil_awready === 1'b1;
      w_hit = s_axil_wvalid && s_axil_wready === 1'b1;
      wait_until(edge_count + 1);
      if (aw_hit) begin
        s_axil_awvalid = 1'b0;
        aw_edge = edge_count;
      end
      if (w_hit) begin
        s_axil_wvalid = 1'b0;
        w_edge = edge_count;
      end
      if (edge_count > deadline && (aw_edge < 0 || w_edge < 0)) begin
        fail($sformatf("%s: write to 0x%03h not accepted within 200 axil_clk cycles", label, address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    write_count++;
    if (aw_edge != w_edge)
      fail($sformatf("%s: write address accepted at edge %0d, data at edge %0d", label, aw_edge - base_edge,
                     w_edge - base_edge));
    if (w_edge != target)
      fail($sformatf("%s: write of 0x%08h to 0x%03h completed at edge %0d, expected at edge %0d", label, data, address,
                     w_edge - base_edge, target - base_edge));
    index = config_index(address);
    if (index >= 0 && want_resp == OKAY) shadow_write(index, data, strobe, w_edge);

    // response
    resp_reported = 1'b0;
    s_axil_bready = (bready_hold == 0);
    for (int i = 0; i <= bready_hold; i++) begin
      if (i > 0) wait_until(edge_count + 2);
      if (axil_in_reset()) begin
        s_axil_bready = 1'b1;
        aborted_count++;
        return;
      end
      if (s_axil_bvalid !== 1'b1) begin
        fail($sformatf("%s: bvalid low after the write to 0x%03h while the response is awaited", label, address));
        s_axil_bready = 1'b1;
        return;
      end
      if (s_axil_bresp !== want_resp && !resp_reported) begin
        resp_reported = 1'b1;
        fail($sformatf("%s: write to 0x%03h answered %s, expected %s", label, address, resp_name(s_axil_bresp),
                       resp_name(want_resp)));
      end
    end
    s_axil_bready = 1'b1;
    wait_until(edge_count + 2);
    if (axil_in_reset()) begin
      aborted_count++;
      return;
    end
    if (s_axil_bvalid !== 1'b0) fail($sformatf("%s: bvalid still high after the response was taken", label));
    done = 1'b1;
  endtask

  // AXI4-Lite read, timed as the write. status: 0 answered, 1 cut off by an axil_clk reset, 2 failed.
  task automatic axil_read(input logic [11:0] address, input int start, input int target, input int rready_hold,
                           input bit persist, input string label, output int status, output logic [31:0] data,
                           output logic [1:0] resp);
    int accepted;
    int deadline;
    bit hit;
    status = 2;
    data = '0;
    resp = 2'b11;

    if (start < edge_count) begin
      fail($sformatf("%s: read of 0x%03h for edge %0d could not be issued in time", label, address,
                     target - base_edge));
      start = edge_count;
    end
    wait_until(even_at_or_after(start));
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    accepted = -1;
    deadline = edge_count + 400;
    while (accepted < 0) begin
      wait_until(edge_count + 1);
      if (!persist && axil_in_reset()) begin
        s_axil_arvalid = 1'b0;
        status = 1;
        aborted_count++;
        return;
      end
      hit = s_axil_arready === 1'b1;
      wait_until(edge_count + 1);
      if (hit) begin
        s_axil_arvalid = 1'b0;
        accepted = edge_count;
      end else if (edge_count > deadline) begin
        fail($sformatf("%s: read of 0x%03h not accepted within 200 axil_clk cycles", label, address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    read_count++;
    if (accepted != target)
      fail($sformatf("%s: read of 0x%03h accepted at edge %0d, expected at edge %0d", label, address,
                     accepted - base_edge, target - base_edge));
    if (s_axil_rvalid === 1'b1 && !axil_in_reset())
      fail($sformatf("%s: rvalid high at the edge that accepted the address", label));
    if (s_axil_arready === 1'b1 && !axil_in_reset())
      fail($sformatf("%s: arready high while the read waits for its response", label));

    wait_until(accepted + 2);
    deadline = edge_count + 400;
    forever begin
      if (axil_in_reset()) begin
        status = 1;
        aborted_count++;
        return;
      end
      if (s_axil_rvalid === 1'b1) break;
      if (edge_count == accepted + 2)
        fail($sformatf("%s: rvalid did not rise at the axil_clk edge after the address", label));
      if (edge_count > deadline) begin
        fail($sformatf("%s: no read response within 200 axil_clk cycles", label));
        return;
      end
      wait_until(edge_count + 2);
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;

    s_axil_rready = (rready_hold == 0);
    for (int i = 0; i < rready_hold; i++) begin
      wait_until(edge_count + 2);
      if (axil_in_reset()) begin
        s_axil_rready = 1'b1;
        status = 1;
        aborted_count++;
        return;
      end
      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== data || s_axil_rresp !== resp)
        fail($sformatf("%s: read response changed while rready was low", label));
    end
    s_axil_rready = 1'b1;
    wait_until(edge_count + 2);
    if (!axil_in_reset() && s_axil_rvalid !== 1'b0)
      fail($sformatf("%s: rvalid still high after the response was taken", label));
    status = 0;
  endtask

  task automatic check_read(input logic [11:0] address, input int target, input logic [31:0] want,
                            input logic [1:0] want_resp, input string label);
    int status;
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(address, target - 2, target, 0, 1'b0, label, status, data, resp);
    if (status != 0) fail($sformatf("%s: read of 0x%03h got no response", label, address));
    else if (data !== want || resp !== want_resp)
      fail($sformatf("%s: read of 0x%03h at edge %0d returned 0x%08h %s, expected 0x%08h %s", label, address,
                     target - base_edge, data, resp_name(resp), want, resp_name(want_resp)));
  endtask

  task automatic read_now(input logic [11:0] address, input logic [31:0] want, input logic [1:0] want_resp,
                          input string label);
    check_read(address, even_at_or_after(edge_count) + 2, want, want_resp, label);
  endtask

  task automatic read_config_now(input int index, input string label);
    int target;
    target = even_at_or_after(edge_count) + 2;
    check_read(config_address(index), target, shadow_at(index, target), OKAY, label);
  endtask

  task automatic write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] want_resp, input int bready_hold, input string label);
    int start;
    bit done;
    start = even_at_or_after(edge_count);
    axil_write(address, data, strobe, start, start + 2, want_resp, bready_hold, 1'b0, label, done);
    if (!done) fail($sformatf("%s: write to 0x%03h did not complete", label, address));
  endtask

  task automatic restore_config(input string label);
    for (int i = 0; i < NUM_CONFIG; i++)
      if (shadow[i] != initial_config[i]) write_now(config_address(i), initial_config[i], 4'hF, OKAY, 0, label);
  endtask

  // segments and resets
  function automatic void open_segment(input int new_base);
    base_edge = new_base;
    segment_live = 1'b1;
    segment_id++;
    pn_model_until = FAR;
    pn_zero_from = FAR;
    expect_quiet = 1'b0;
  endfunction

  task automatic release_core(input int new_base);
    if (edge_count > new_base - 3) fail("core reset released too late for the planned edge 0");
    wait_until(new_base - 3);
    core_rst_n = 1'b1;
  endtask

  // axil_clk reset of a case event: the pin falls in the core cycle after the axil_clk edge 6 core edges ahead,
  // so the synchronous resets act at reset_edge, and it stays low for 4 axil_clk cycles, the minimum
  task automatic axil_reset_event(input int reset_edge);
    int first_out;
    int status;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit read_free;
    bit write_free;
    int relative;

    relative = reset_edge - base_edge;
    first_out = reset_edge + 8;
    read_free = !event_near(2, relative - 12, relative + 16);
    write_free = !event_near(1, relative - 12, relative + 16);
    wait_until(reset_edge - 6);
    axil_rst_n = 1'b0;
    fork
      begin
        wait_until(reset_edge);
        shadow_reset(reset_edge);
        wait_until(reset_edge + 2);
        axil_rst_n = 1'b1;
      end
      if (read_free) begin
        axil_read(ADDR_CONTROL, reset_edge - 2, first_out, 0, 1'b1, "first read after the axil_clk reset", status,
                  data, resp);
        if (status != 0) fail("first read after the axil_clk reset got no response");
        else if (data !== shadow_at(0, first_out) || resp !== OKAY)
          fail($sformatf("first read after the axil_clk reset returned 0x%08h %s, expected 0x%08h OKAY", data,
                         resp_name(resp), shadow_at(0, first_out)));
      end
      if (write_free) begin
        axil_write(ADDR_LENGTH, LENGTH_RESET, 4'hF, reset_edge - 2, first_out, OKAY, 0, 1'b1,
                   "first write after the axil_clk reset", done);
        if (!done) fail("first write after the axil_clk reset did not complete");
      end
    join
    if (!read_free || !write_free)
      $display("note: events near the axil_clk reset at edge %0d, the bench's own first access is left out", relative);
  endtask

  task automatic replay(input int op, input int id, input int segment_base, input int low, input int high);
    int lead;
    int status;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    string label;
    replay_threads++;
    lead = (op == 3) ? 6 : 2;
    for (int i = 0; i < event_count; i++) begin
      if (event_op[i] != op || event_edge[i] < low || event_edge[i] > high) continue;
      if (segment_base + event_edge[i] - lead >= edge_count) wait_until(segment_base + event_edge[i] - lead);
      if (segment_id != id) break;
      label = $sformatf("event %0d", i);
      case (op)
        1: begin
          axil_write(event_addr[i], event_data[i], 4'hF, segment_base + event_edge[i] - 2,
                     segment_base + event_edge[i], OKAY, 0, 1'b0, label, done);
          if (!done) fail($sformatf("%s: write to 0x%03h did not complete", label, event_addr[i]));
        end
        2: begin
          axil_read(event_addr[i], segment_base + event_edge[i] - 2, segment_base + event_edge[i], 0, 1'b0, label,
                    status, data, resp);
          read_value[i] = data;
          read_answered[i] = (status == 0 && resp === OKAY);
          if (status != 0) fail($sformatf("%s: read of 0x%03h got no response", label, event_addr[i]));
          else if (data !== event_data[i] || resp !== OKAY)
            fail($sformatf("%s: read of 0x%03h at edge %0d returned 0x%08h %s, the model gives 0x%08h OKAY", label,
                           event_addr[i], event_edge[i], data, resp_name(resp), event_data[i]));
        end
        default: axil_reset_event(segment_base + event_edge[i]);
      endcase
    end
    replay_threads--;
  endtask

  task automatic launch_replay(input int segment_base, input int low, input int high);
    int id;
    id = segment_id;
    fork
      replay(1, id, segment_base, low, high);
      replay(2, id, segment_base, low, high);
      replay(3, id, segment_base, low, high);
    join_none
  endtask

  // first access after the core reset: a counter read at edge 0 unless an event reads near it
  task automatic first_core_access(input int segment_base);
    if (event_near(2, -8, 8)) return;
    fork
      check_read(ADDR_CHIRPS, segment_base, 32'h0, OKAY, "first read after the core reset");
    join_none
  endtask

  task automatic start_case_segment(input int low, input int high);
    int segment_base;
    if (low < 0) segment_base = even_at_or_after(edge_count + 12 - first_event_edge);
    else segment_base = even_at_or_after(edge_count + 8);
    open_segment(segment_base);
    launch_replay(segment_base, low, high);
    first_core_access(segment_base);
    release_core(segment_base);
  endtask

  task automatic resync_core(input string label);
    core_rst_n = 1'b0;
    segment_live = 1'b0;
    wait_until(edge_count + 2);
    expect_quiet = 1'b0;
    restore_config(label);
    open_segment(even_at_or_after(edge_count + 8));
    release_core(base_edge);
  endtask

  // end of a case: stop capture, let the stream drain, then compare the counters with what was delivered
  task automatic drain_and_count();
    int deadline;
    int status;
    int status_seq;
    int completions;
    int drops_want;
    int off_edge;
    logic [31:0] data;
    logic [1:0] resp;

    deadline = edge_count + 4000;
    while (replay_threads > 0 && edge_count < deadline) wait_until(edge_count + 1);
    if (replay_threads > 0) fail("case events still pending after the last edge of the case");
    off_edge = even_at_or_after(edge_count) + 2 - base_edge;
    write_now(ADDR_CONTROL, shadow[0] & ~32'h1, 4'hF, OKAY, 0, "capture off after the case");
    // the chirp in progress is abandoned at the next output strobe
    wait_until(edge_count + 32);
    deadline = edge_count + 12000;
    while (idle_edges < 200 && edge_count < deadline) wait_until(edge_count + 1);
    if (idle_edges < 200) fail("stream still busy 12000 edges after the case");

    axil_read(ADDR_STATUS, even_at_or_after(edge_count), even_at_or_after(edge_count) + 2, 0, 1'b0, "final STATUS",
              status, data, resp);
    if (status != 0 || resp !== OKAY) begin
      fail($sformatf("final STATUS read answered %s", resp_name(resp)));
      return;
    end
    if (data[1:0] !== 2'b00 || data[7:2] !== 6'b0 || data[31:16] !== 16'b0)
      fail($sformatf("STATUS is 0x%08h after the stream drained, expected neither filling nor busy", data));
    status_seq = int'(data[15:8]);
    completions = (seq_last < 0) ? status_seq : seq_total + ((status_seq - seq_last - 1) & 255);
    drops_want = completions - chirps_delivered;
    if (drops_want > 65535) drops_want = 65535;
    if (stream_channel != 0 || stream_beat != 0)
      fail($sformatf("chirp with sequence number %0d left part-delivered", stream_seq));
    read_now(ADDR_CHIRPS, 32'(chirps_delivered & 16'hFFFF), OKAY, "CHIRPS against the chirps delivered");
    read_now(ADDR_DROPS, 32'(drops_want), OKAY, "DROPS against the sequence numbers missing");

    for (int i = chirp_pointer; i < chirp_count; i++) begin
      if (chirp_done[i] > off_edge + 1) break;
      listed_missing++;
      if (ready_mode != 2 && !chirp_drop[i])
        fail($sformatf("chirp %0d of the case (sequence number %0d) was not delivered", i, chirp_seq[i]));
    end
    if (listed_missing > drops_want)
      fail($sformatf("%0d chirps of the case missing, but only %0d dropped by the sequence numbers", listed_missing,
                     drops_want));
    if (drops_required && drops_want == 0) fail("no chirp was dropped under the long backpressure");
    $display("stream: %0d chirps delivered, %0d missing by sequence number, %0d chirps of the case missing",
             chirps_delivered, drops_want, listed_missing);
  endtask

  task automatic report_throughput();
    int length;
    int chirps;
    real figure;
    if (last_beat_count < 3) begin
      fail("fewer than three chirps delivered, cycles_per_sample can't be measured");
      return;
    end
    length = last_beat_length[1];
    chirps = last_beat_count - 2;
    for (int k = 1; k < last_beat_count; k++) begin
      if (last_beat_length[k] != length) fail("chirp length changes inside the cycles_per_sample window");
      if (k > 1 && ((last_beat_seq[k] - last_beat_seq[k - 1]) & 255) != 1)
        fail("a chirp is missing inside the cycles_per_sample window");
    end
    if (length == 0) begin
      fail("chirp length unknown, cycles_per_sample can't be measured");
      return;
    end
    figure = real'(last_beat_edge[last_beat_count - 1] - last_beat_edge[1]) / real'(chirps * length);
    $display("FIGURE cycles_per_sample %0.4f", figure);
    if (figure > 8.0) fail($sformatf("cycles_per_sample is %0.4f, above the specification's 8", figure));
  endtask

  // Each complete set of the 30 element estimates of a channel, in the order of the case's reads, is one
  // checkpoint. The values are those that the design returned, not the case's.
  function automatic real distance(input int channel, input int modulator, input logic [31:0] values [2 * ELEMENTS]);
    real sum;
    real difference;
    sum = 0.0;
    for (int e = 0; e < ELEMENTS; e++) begin
      difference = real'($signed(values[ELEMENTS * modulator + e])) -
                   real'($signed(target_mem[(2 * channel + modulator) * ELEMENTS + e][31:0]));
      sum += difference * difference;
    end
    return $sqrt(sum / ELEMENTS);
  endfunction

  task automatic check_element_convergence();
    logic [31:0] values [2 * ELEMENTS];
    bit seen [2 * ELEMENTS];
    real distances [NUM_CHANNELS][2][MAX_CHECKPOINTS];
    int start_edge [NUM_CHANNELS][MAX_CHECKPOINTS];
    int count;
    int first;
    int offset;
    int slot;
    int points;
    real fall;
    real least;
    string line;

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int j = 0; j < 2 * ELEMENTS; j++) seen[j] = 1'b0;
      count = 0;
      first = 0;
      points = 0;
      for (int i = 0; i < event_count; i++) begin
        if (event_op[i] != 2) continue;
        offset = int'(event_addr[i]) - int'(ADDR_WINDOW) - 256 * c;
        if (offset >= 12'h040 && offset < 12'h040 + 4 * ELEMENTS) slot = (offset - 12'h040) / 4;
        else if (offset >= 12'h080 && offset < 12'h080 + 4 * ELEMENTS) slot = ELEMENTS + (offset - 12'h080) / 4;
        else continue;
        if (!read_answered[i]) begin
          fail($sformatf("convergence: estimate read of event %0d has no answer", i));
          return;
        end
        if (count == 0) first = event_edge[i];
        if (!seen[slot]) count++;
        seen[slot] = 1'b1;
        values[slot] = read_value[i];
        if (count == 2 * ELEMENTS) begin
          if (points == MAX_CHECKPOINTS) begin
            fail("convergence: more checkpoints than the bench keeps");
            return;
          end
          for (int m = 0; m < 2; m++) distances[c][m][points] = distance(c, m, values);
          start_edge[c][points] = first;
          points++;
          count = 0;
          for (int j = 0; j < 2 * ELEMENTS; j++) seen[j] = 1'b0;
        end
      end
      if (count != 0) fail($sformatf("convergence: channel %0d, an incomplete set of estimates at the end", c));
      if (points < 2) begin
        fail($sformatf("convergence: channel %0d has %0d checkpoints, at least 2 are needed", c, points));
        continue;
      end

      line = $sformatf("%0d", start_edge[c][0]);
      for (int p = 1; p < points; p++) line = {line, $sformatf(", %0d", start_edge[c][p])};
      $display("convergence channel %0d: checkpoints from edges %s", c, line);
      for (int m = 0; m < 2; m++) begin
        line = $sformatf("%0.0f", distances[c][m][0]);
        for (int p = 1; p < points; p++) line = {line, $sformatf(", %0.0f", distances[c][m][p])};
        fall = distances[c][m][0] / distances[c][m][points - 1];
        least = real'(fall_mem[2 * c + m][31:0]) / 65536.0;
        $display("convergence channel %0d %s: rms distance to the targets %s, fall %0.3f, least %0.3f", c,
                 (m == 0) ? "A" : "B", line, fall, least);
        if (!(distances[c][m][points - 1] < distances[c][m][0]))
          fail($sformatf("convergence: channel %0d %s is no closer to its targets at the last checkpoint (%0.0f) than at the first (%0.0f)",
                         c, (m == 0) ? "A" : "B", distances[c][m][points - 1], distances[c][m][0]));
        if (!(fall >= least))
          fail($sformatf("convergence: channel %0d %s distance falls by %0.3f, less than %0.3f", c,
                         (m == 0) ? "A" : "B", fall, least));
      end
    end
  endtask

  // Every estimate read in the case returns the value of its first read, in the design's own answers, and every
  // estimate of every channel is read at least three times
  task automatic check_estimates_held();
    int first [int];
    int reads [int];
    int address;
    int later;
    int changed;
    later = 0;
    changed = 0;
    for (int i = 0; i < event_count; i++) begin
      if (event_op[i] != 2 || event_addr[i] < ADDR_WINDOW || !read_answered[i]) continue;
      address = int'(event_addr[i]);
      if (!first.exists(address)) begin
        first[address] = i;
        reads[address] = 0;
      end
      reads[address]++;
      if (first[address] == i) continue;
      later++;
      if (read_value[i] !== read_value[first[address]]) begin
        changed++;
        fail($sformatf("estimate at 0x%03h read 0x%08h at edge %0d, held at 0x%08h since edge %0d", address,
                       read_value[i], event_edge[i], read_value[first[address]], event_edge[first[address]]));
      end
    end
    $display("held estimates: %0d of %0d later reads differ from the first read of their estimate", changed, later);
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int k = 0; k < 48; k++) begin
        // taps, EST_A, EST_B, OFFSET and GAIN
        if (k < 16) address = 4 * k;
        else if (k < 31) address = 'h040 + 4 * (k - 16);
        else if (k < 46) address = 'h080 + 4 * (k - 31);
        else address = 'h0C0 + 4 * (k - 46);
        address += int'(ADDR_WINDOW) + 'h100 * c;
        if (!reads.exists(address) || reads[address] < 3)
          fail($sformatf("estimate at 0x%03h is not answered three times in the case", address));
      end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY run %s: %0d edges, %0d beats, %0d stalled beat cycles, %0d sample words, %0d chirps, %0d pn_out checks, %0d writes, %0d reads, %0d cut off by reset, %0d failures",
             test_name, edge_count, beat_count, stall_count, sample_words, chirps_delivered, pn_checked, write_count,
             read_count, aborted_count, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // scenario pieces
  task automatic prologue();
    int status;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;

    // Both pins are low from time zero. Once four core edges have filled both synchronizers with the low pin,
    // scan_mode falls, and a pulse of one cycle of each pin's own clock then makes each synchronizer output fall
    // once more: from a random two-state start it may have been low all along, and the asynchronous clears act
    // only on its falling edge.
    wait_until(4);
    scan_mode = 1'b0;
    core_rst_n = 1'b1;
    wait_until(5);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b1;
    wait_until(7);
    axil_rst_n = 1'b0;

    // axil_clk side released first, its first access held up through the reset
    wait_until(17);
    axil_rst_n = 1'b1;
    fork
      begin
        axil_read(ADDR_ID, 18, 22, 0, 1'b1, "first read after the axil_clk reset", status, data, resp);
        if (status != 0 || data !== ID_VALUE || resp !== OKAY)
          fail($sformatf("first read after the axil_clk reset returned 0x%08h %s, expected 0x%08h OKAY", data,
                         resp_name(resp), ID_VALUE));
      end
      begin
        axil_write(ADDR_LENGTH, LENGTH_RESET, 4'hF, 18, 22, OKAY, 0, 1'b1, "first write after the axil_clk reset",
                   done);
        if (!done) fail("first write after the axil_clk reset did not complete");
      end
    join
    read_now(ADDR_STATUS, 32'h0, SLVERR, "core register while the core is in reset");
  endtask

  task automatic run_standard();
    start_case_segment(first_event_edge, case_edges - 1);
    wait_until(base_edge + case_edges - 1);
    drain_and_count();
    if (measure_throughput) report_throughput();
    if (check_convergence) check_element_convergence();
    if (case_name == "reset_axil_hold") check_estimates_held();
  endtask

  task automatic run_registers();
    int status;
    int target;
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] window;
    bit done;

    // reset values on the axil_clk side
    read_now(ADDR_ID, ID_VALUE, OKAY, "ID");
    for (int i = 0; i < NUM_CONFIG; i++) read_config_now(i, "reset value");
    read_now(ADDR_DROPS, 32'h0, SLVERR, "core register while the core is in reset");
    read_now(ADDR_CHIRPS, 32'h0, SLVERR, "core register while the core is in reset");
    read_now(ADDR_WINDOW + 12'(12'h100 * (NUM_CHANNELS - 1)), 32'h0, SLVERR, "core register while the core is in reset");

    // core registers with the configuration still at reset, so nothing adapts
    expect_quiet = 1'b1;
    core_rst_n = 1'b1;
    wait_until(edge_count + 4);
    read_now(ADDR_STATUS, 32'h0, OKAY, "STATUS reset value");
    read_now(ADDR_DROPS, 32'h0, OKAY, "DROPS reset value");
    read_now(ADDR_CHIRPS, 32'h0, OKAY, "CHIRPS reset value");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      window = ADDR_WINDOW + 12'(12'h100 * c);
      for (int k = 0; k < 16; k++) read_now(window + 12'(4 * k), 32'h0, OKAY, $sformatf("channel %0d TAP[%0d] reset value", c, k));
      for (int e = 0; e < 15; e++) read_now(window + 12'h040 + 12'(4 * e), 32'h0, OKAY, $sformatf("channel %0d EST_A[%0d] reset value", c, e));
      for (int e = 0; e < 15; e++) read_now(window + 12'h080 + 12'(4 * e), 32'h0, OKAY, $sformatf("channel %0d EST_B[%0d] reset value", c, e));
      read_now(window + 12'h0C0, 32'h0, OKAY, $sformatf("channel %0d OFFSET reset value", c));
      read_now(window + 12'h0C4, 32'h0, OKAY, $sformatf("channel %0d GAIN reset value", c));
    end

    // unmapped addresses
    read_now(12'h01C, 32'h0, SLVERR, "unmapped read");
    read_now(ADDR_SEED + 12'(4 * NUM_CHANNELS), 32'h0, SLVERR, "unmapped read");
    read_now(12'h200, 32'h0, SLVERR, "unmapped read");
    read_now(ADDR_WINDOW + 12'(12'h100 * NUM_CHANNELS), 32'h0, SLVERR, "unmapped read of an absent channel");
    read_now(ADDR_WINDOW + 12'h07C, 32'h0, SLVERR, "unmapped read past EST_A[14]");
    read_now(ADDR_WINDOW + 12'(12'h100 * (NUM_CHANNELS - 1)) + 12'h0BC, 32'h0, SLVERR, "unmapped read past EST_B[14]");
    read_now(12'hFFC, 32'h0, SLVERR, "unmapped read");

    // writes with the core back in reset
    core_rst_n = 1'b0;
    wait_until(edge_count + 4);
    expect_quiet = 1'b0;
    write_now(ADDR_ID, 32'hFFFF_FFFF, 4'hF, SLVERR, 0, "write to ID");
    write_now(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, 2, "write to STATUS");
    write_now(ADDR_DROPS, 32'hFFFF_FFFF, 4'hF, SLVERR, 0, "write to DROPS");
    write_now(ADDR_CHIRPS, 32'hFFFF_FFFF, 4'hF, SLVERR, 0, "write to CHIRPS");
    write_now(ADDR_WINDOW + 12'h0C0, 32'h0000_0001, 4'hF, SLVERR, 0, "write to OFFSET");
    write_now(12'h01C, 32'hFFFF_FFFF, 4'hF, SLVERR, 0, "unmapped write");
    write_now(ADDR_WINDOW + 12'(12'h100 * NUM_CHANNELS), 32'hFFFF_FFFF, 4'hF, SLVERR, 0, "unmapped write");
    read_now(ADDR_ID, ID_VALUE, OKAY, "ID after a write");
    for (int i = 0; i < NUM_CONFIG; i++) read_config_now(i, "unchanged by refused writes");

    // byte strobes
    write_now(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0001, OKAY, 0, "CONTROL byte 0");
    read_config_now(0, "CONTROL after a byte 0 write");
    write_now(ADDR_CONTROL, 32'h0000_0000, 4'b0010, OKAY, 0, "CONTROL byte 1");
    read_config_now(0, "CONTROL after a byte 1 write");
    write_now(ADDR_STEP, 32'hFFFF_FFFF, 4'b1000, OKAY, 0, "STEP byte 3");
    read_config_now(1, "STEP after a byte 3 write");
    write_now(ADDR_STEP, 32'h0000_0000, 4'b0101, OKAY, 0, "STEP bytes 0 and 2");
    read_config_now(1, "STEP after a write of bytes 0 and 2");
    write_now(ADDR_LENGTH, 32'h1234_5678, 4'b1110, OKAY, 0, "CHIRP_LENGTH upper bytes");
    read_config_now(2, "CHIRP_LENGTH after a write of its unused bytes");
    write_now(ADDR_LENGTH, 32'h1234_5678, 4'b0001, OKAY, 0, "CHIRP_LENGTH byte 0");
    read_config_now(2, "CHIRP_LENGTH after a byte 0 write");
    write_now(ADDR_SEED + 12'h4, 32'hFFFF_FFFF, 4'b0100, OKAY, 0, "PN_SEED[1] byte 2");
    read_config_now(4, "PN_SEED[1] after a byte 2 write");
    write_now(ADDR_SEED + 12'h4, 32'hFFFF_FFFF, 4'b1000, OKAY, 0, "PN_SEED[1] byte 3");
    read_config_now(4, "PN_SEED[1] after a byte 3 write");
    write_now(ADDR_SEED + 12'h4, 32'h00AB_CDEF, 4'b0011, OKAY, 0, "PN_SEED[1] bytes 0 and 1");
    read_config_now(4, "PN_SEED[1] after a write of bytes 0 and 1");

    // a zero seed is ignored
    write_now(ADDR_SEED + 12'h8, 32'h0000_0000, 4'hF, OKAY, 0, "zero PN_SEED[2]");
    check_read(ADDR_SEED + 12'h8, even_at_or_after(edge_count) + 2, SEED_RESET + 32'd2, OKAY, "PN_SEED[2] after a zero write");
    write_now(ADDR_SEED, 32'h0000_0005, 4'hF, OKAY, 0, "PN_SEED[0]");
    write_now(ADDR_SEED, 32'h0000_0000, 4'hF, OKAY, 0, "zero PN_SEED[0]");
    check_read(ADDR_SEED, even_at_or_after(edge_count) + 2, 32'h0000_0005, OKAY, "PN_SEED[0] after a zero write");

    // responses held by the master
    target = even_at_or_after(edge_count) + 2;
    axil_read(ADDR_STEP, target - 2, target, 3, 1'b0, "STEP with rready held low", status, data, resp);
    if (status != 0 || data !== shadow[1] || resp !== OKAY)
      fail($sformatf("STEP read with rready held low returned 0x%08h %s, expected 0x%08h OKAY", data, resp_name(resp),
                     shadow[1]));
    write_now(ADDR_LENGTH, 32'h0000_0042, 4'hF, OKAY, 3, "CHIRP_LENGTH with bready held low");
    read_config_now(2, "CHIRP_LENGTH after a write with bready held low");

    // a write and a read accepted at one edge
    target = even_at_or_after(edge_count) + 2;
    fork
      begin
        axil_write(ADDR_CONTROL, 32'h0000_03A1, 4'hF, target - 2, target, OKAY, 0, 1'b0, "CONTROL written", done);
        if (!done) fail("CONTROL write beside a read did not complete");
      end
      begin
        axil_read(ADDR_CONTROL, target - 2, target, 0, 1'b0, "CONTROL read at the write's edge", status, data, resp);
        if (status != 0 || data !== (32'h0000_03A1 & CONTROL_MASK) || resp !== OKAY)
          fail($sformatf("CONTROL read at the edge of its write returned 0x%08h %s, expected the new 0x%08h", data,
                         resp_name(resp), 32'h0000_03A1 & CONTROL_MASK));
      end
    join
    target = even_at_or_after(edge_count) + 2;
    fork
      begin
        axil_write(ADDR_STEP, 32'h0102_0304, 4'hF, target - 2, target, OKAY, 0, 1'b0, "STEP written", done);
        if (!done) fail("STEP write beside a read did not complete");
      end
      check_read(ADDR_LENGTH, target, shadow[2], OKAY, "CHIRP_LENGTH read at a STEP write's edge");
    join
    read_config_now(1, "STEP after a write beside a read");

    // back to reset values, then the case
    for (int i = 0; i < NUM_CONFIG; i++)
      if (shadow[i] != reset_value(i)) write_now(config_address(i), reset_value(i), 4'hF, OKAY, 0, "back to reset");
    run_standard();
  endtask

  // mid-traffic core reset on either parity: the pin falls ahead of an axil_clk edge (parity 0) or between two
  task automatic core_reset_in_traffic(input int from_edge, input int parity);
    int pin_edge;
    int target;
    int hold_until;
    bit done;

    wait_until(from_edge);
    while (m_axis_tvalid !== 1'b1 && edge_count < from_edge + 800) wait_until(edge_count + 1);
    if (m_axis_tvalid !== 1'b1) fail("no stream traffic for the mid-traffic core reset");
    if ((edge_count & 1) != (parity == 0 ? 1 : 0)) wait_until(edge_count + 1);
    pin_edge = edge_count;
    target = even_at_or_after(pin_edge) + 2;
    if (parity == 0)
      $display("core reset pin falls after edge %0d (absolute %0d), in the core cycle before an axil_clk edge",
               pin_edge - base_edge, pin_edge);
    else
      $display("core reset pin falls after edge %0d (absolute %0d), in the core cycle after an axil_clk edge",
               pin_edge - base_edge, pin_edge);
    core_rst_n = 1'b0;
    segment_live = 1'b0;
    hold_until = pin_edge + 24;
    // a configuration write in flight as the core enters reset
    axil_write(ADDR_LENGTH, shadow[2], 4'hF, target - 2, target, OKAY, 0, 1'b0, "write as the core resets", done);
    if (!done) fail("configuration write as the core resets did not complete");
    wait_until(pin_edge + 2);
    read_now(ADDR_STATUS, 32'h0, SLVERR, "STATUS while the core is in reset");
    read_now(ADDR_WINDOW + 12'h100, 32'h0, SLVERR, "channel 1 TAP[0] while the core is in reset");
    read_config_now(0, "CONTROL while the core is in reset");
    restore_config("configuration while the core is in reset");
    write_now(ADDR_LENGTH, shadow[2], 4'hF, OKAY, 0, "write while the core is in reset");
    if (edge_count < hold_until) wait_until(hold_until);
  endtask

  task automatic run_reset_core();
    int cut [2];
    cut[0] = 1536;
    cut[1] = 1280;
    start_case_segment(first_event_edge, cut[0] - 16);
    core_reset_in_traffic(base_edge + cut[0], 0);
    start_case_segment(0, cut[1] - 16);
    core_reset_in_traffic(base_edge + cut[1], 1);
    start_case_segment(0, case_edges - 1);
    wait_until(base_edge + case_edges - 1);
    drain_and_count();
  endtask

  // A minimum-length reset whose pin falls in core cycle offset of a CHIRPS read. Cycle 0 follows edge A - 2, with
  // A the read's address edge. kind 0 resets the core alone, 1 the axil_clk domain alone, 2 both.
  task automatic reset_episode(input int kind, input int offset, input int read_edge);
    int read_abs;
    int pin_edge;
    int axil_first;
    int reset_edge;
    int first_out;
    int first_target;
    int core_enter;
    int core_leave;
    int axil_enter;
    int want;
    int status;
    int status_first;
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] data_first;
    logic [1:0] resp_first;
    bit done;
    bit refused;
    bit cut_off;
    string label;

    case (kind)
      0: label = "core";
      1: label = "axil_clk";
      default: label = "both";
    endcase
    label = $sformatf("%s reset in cycle %0d of a CHIRPS read", label, offset);
    read_abs = even_at_or_after(base_edge + read_edge);
    pin_edge = read_abs - 2 + offset;
    axil_first = even_at_or_after(pin_edge + 1);
    reset_edge = axil_first + 4;
    first_out = axil_first + 12;

    // Expected answer
    // Each domain enters reset at the second edge of its clock that samples the pin low and leaves at the second
    // that samples it high. A core read answers SLVERR when the core enters at or before A and leaves at or after
    // A, and the axil_clk reset takes the response away when it enters at or before the response edge A + 2.
    core_enter = pin_edge + 2;
    core_leave = pin_edge + 6;
    axil_enter = axil_first + 2;
    refused = (kind != 1) && core_enter <= read_abs && core_leave >= read_abs;
    cut_off = (kind != 0) && axil_enter <= read_abs + 2;
    if (kind != 1 && core_leave < read_abs) want = completions_until(read_abs - (pin_edge + 7));
    else want = completions_until(read_abs - base_edge);

    fork
      axil_read(ADDR_CHIRPS, read_abs - 2, read_abs, 0, 1'b0, label, status, data, resp);
      begin
        wait_until(pin_edge);
        if (kind != 1) begin
          core_rst_n = 1'b0;
          segment_live = 1'b0;
        end
        if (kind != 0) begin
          axil_rst_n = 1'b0;
          if (kind == 1) begin
            pn_model_until = reset_edge + 1 - base_edge;
            pn_zero_from = reset_edge + 2 - base_edge;
          end
        end
        if (kind != 1) begin
          wait_until(pin_edge + 2);
          if (kind == 0) open_segment(pin_edge + 7);
          else expect_quiet = 1'b1;
          wait_until(pin_edge + 4);
          core_rst_n = 1'b1;
        end
        if (kind != 0) begin
          wait_until(pin_edge + 8);
          axil_rst_n = 1'b1;
        end
      end
    join

    // the read that the reset met
    if (status == 2) begin
      fail($sformatf("%s: the read failed", label));
    end else if (cut_off) begin
      if (status != 1)
        fail($sformatf("%s: answered 0x%08h %s, expected the axil_clk reset to cut the read off", label, data,
                       resp_name(resp)));
    end else if (status == 1) begin
      fail($sformatf("%s: the read was cut off, expected an answer at edge A + 2", label));
    end else if (refused) begin
      if (data !== 32'h0 || resp !== SLVERR)
        fail($sformatf("%s: returned 0x%08h %s, expected 0x00000000 SLVERR", label, data, resp_name(resp)));
    end else if (data !== 32'(want) || resp !== OKAY) begin
      fail($sformatf("%s: returned 0x%08h %s, expected 0x%08h OKAY", label, data, resp_name(resp), want));
    end

    if (status == 0) $display("%s: answered 0x%08h %s, CHIRPS was %0d", label, data, resp_name(resp), want);
    else $display("%s: the read was cut off by the reset", label);

    // first access after the reset
    // A core reset that ends during the episode's own read leaves edge 0 taken, so the first read after it moves
    // to the next free axil_clk edge.
    if (kind == 0) begin
      first_target = even_at_or_after(pin_edge + 7);
      if (first_target < edge_count + 2) first_target = even_at_or_after(edge_count) + 2;
      check_read(ADDR_CHIRPS, first_target, 32'h0, OKAY, {label, ", first read after"});
    end else begin
      fork
        begin
          axil_read(kind == 1 ? ADDR_CONTROL : ADDR_CHIRPS, edge_count, first_out, 0, 1'b1, {label, ", first read after"},
                    status_first, data_first, resp_first);
          if (status_first != 0 || resp_first !== OKAY ||
              data_first !== (kind == 1 ? CONTROL_RESET : 32'h0))
            fail($sformatf("%s: first read after returned 0x%08h %s, expected 0x%08h OKAY", label, data_first,
                           resp_name(resp_first), kind == 1 ? CONTROL_RESET : 32'h0));
        end
        begin
          axil_write(ADDR_STEP, STEP_RESET, 4'hF, edge_count, first_out, OKAY, 0, 1'b1, {label, ", first write after"},
                     done);
          if (!done) fail($sformatf("%s: first write after did not complete", label));
        end
      join
      if (shadow_edge[0] < reset_edge) shadow_reset(reset_edge);
      resync_core(label);
    end
  endtask

  // In scan_mode the pins drive the internal resets directly, so both domains clear with no clock edge and
  // leave reset as soon as the pins rise. The image of the synchronizers doesn't follow that, so the port
  // monitor leaves these cycles to this task.
  task automatic scan_mode_reset();
    int deadline;
    deadline = edge_count + 600;
    while ((pn_out === '0 || m_axis_tvalid !== 1'b1) && edge_count < deadline) wait_until(edge_count + 1);
    if (pn_out === '0 || m_axis_tvalid !== 1'b1) fail("no traffic for the scan_mode reset");
    scan_reset_active = 1'b1;
    segment_live = 1'b0;
    scan_mode = 1'b1;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(period_ns / 8.0);
    if (pn_out !== '0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("core_rst_n in scan_mode left pn_out %b and m_axis_tvalid %b until a clock edge", pn_out,
                     m_axis_tvalid));
    if (s_axil_arready !== 1'b0)
      fail($sformatf("axil_rst_n in scan_mode left s_axil_arready %b until a clock edge", s_axil_arready));
    shadow_reset(edge_count);
    wait_until(edge_count + 8);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    expect_quiet = 1'b1;
    #(period_ns / 8.0);
    if (s_axil_arready !== 1'b1) fail("axil_clk domain still in reset after axil_rst_n rose in scan_mode");
    wait_until(edge_count + 6);
    scan_mode = 1'b0;
    wait_until(edge_count + 6);
    scan_reset_active = 1'b0;
    read_now(ADDR_CONTROL, CONTROL_RESET, OKAY, "CONTROL after the scan_mode reset");
    resync_core("configuration after the scan_mode reset");
  endtask

  // A scan shift while the core runs, then a reset of both domains. With scan_en high the clock gates are open
  // and every gated register loads in each cycle, and after scan_en falls the core runs a few cycles on the
  // shifted contents, so the ports follow no model until the reset. The core stays in reset for the case that
  // follows, which the caller starts from a fresh edge 0.
  task automatic scan_shift_episode();
    int pn_bits;
    pn_bits = ((1 << NUM_CHANNELS) - 1) << 4;

    // PN on every channel, the taps held
    core_rst_n = 1'b1;
    wait_until(edge_count + 4);
    write_now(ADDR_CONTROL, 32'(pn_bits), 4'hF, OKAY, 0, "CONTROL before the scan shift");
    wait_until(edge_count + 100);

    scan_reset_active = 1'b1;
    segment_live = 1'b0;
    scan_mode = 1'b1;
    wait_until(edge_count + 4);
    scan_en = 1'b1;
    $display("scan shift from edge %0d for %0d edges", edge_count + 1, SCAN_SHIFT_EDGES);
    wait_until(edge_count + SCAN_SHIFT_EDGES);
    scan_en = 1'b0;
    wait_until(edge_count + 4);
    scan_mode = 1'b0;
    wait_until(edge_count + 8);

    // both resets
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_until(even_at_or_after(edge_count) + 8);
    shadow_reset(edge_count);
    axil_rst_n = 1'b1;
    wait_until(edge_count + 8);
    scan_reset_active = 1'b0;
  endtask

  task automatic run_reset_min();
    int read_edge;
    int horizon;
    horizon = case_edges;
    for (int i = 0; i < event_count; i++)
      if (event_op[i] != 2 && event_edge[i] >= 0 && event_edge[i] < horizon) horizon = event_edge[i];
    read_edge = chirp_done[0] + 16;
    if (read_edge + 40 > horizon) fail("the case changes its configuration before the first chirp completes");
    start_case_segment(first_event_edge, -1);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = (kind == 0) ? -5 : 0; offset < 6; offset++)
        reset_episode(kind, offset, read_edge);
    scan_mode_reset();
    wait_until(base_edge + ((horizon < 1400) ? horizon : 1400) - 1);
    drain_and_count();
  endtask

  // Further cases of a run (+more=NAME:NAME), each from a fresh edge 0 once the case before has drained. The core
  // is reset, which clears the estimates and everything behind them, and the configuration is written back to the
  // values that the next case starts from, so the core follows the model again from its edge 0.
  // lms_after_scan plays the workload case after a scan shift and the reset that follows it.
  task automatic run_next_case(input string name);
    int errors_before;
    core_rst_n = 1'b0;
    segment_live = 1'b0;
    wait_until(edge_count + 4);
    case_name = (name == "lms_after_scan") ? "workload" : name;
    case_note = {", case ", name};
    errors_before = error_count;
    load_case(case_name);
    if (error_count != errors_before) return;
    watchdog_edges = edge_count + 3 * case_edges + 30000;
    if (name == "lms_after_scan") scan_shift_episode();
    restore_config({"configuration of case ", name});
    start_case_segment(0, case_edges - 1);
    wait_until(base_edge + case_edges - 1);
    drain_and_count();
    if (case_name == "reset_axil_hold") check_estimates_held();
  endtask

  task automatic run_next_cases();
    int start;
    start = 0;
    for (int i = 0; i <= next_cases.len(); i++)
      if (i == next_cases.len() || next_cases[i] == ":") begin
        if (i == start) fail($sformatf("an empty case name in +more=%s", next_cases));
        else run_next_case(next_cases.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  // watchdog
  initial begin : watchdog
    wait (watchdog_edges > 0);
    while (edge_count < watchdog_edges) @(negedge core_clk);
    fail($sformatf("watchdog: run still going at absolute edge %0d", edge_count));
    finish_run();
  end

  initial begin : scenario
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("more=%s", next_cases)) next_cases = "";
    case_name = test_name;
    case (test_name)
      "workload": measure_throughput = 1'b1;
      "convergence": begin
        ready_mode = 1;
        check_convergence = 1'b1;
      end
      "long_backpressure": begin
        ready_mode = 2;
        drops_required = 1'b1;
      end
      "reset_core": begin
        case_name = "workload";
        ready_mode = 1;
      end
      "reset_min", "lms_after_scan": case_name = "workload";
      "registers", "chirp_length", "saturation", "pn_toggle", "combiner", "reset_axil", "select_patterns",
        "element_dead_zone", "element_settings", "element_shift_drop", "reset_axil_hold": ;
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase
    for (int i = 0; i < NUM_CONFIG; i++) begin
      shadow[i] = reset_value(i);
      shadow_before[i] = reset_value(i);
      shadow_edge[i] = 0;
    end
    if (error_count == 0) load_case(case_name);
    watchdog_edges = 3 * case_edges + 30000;
    if (ready_mode == 1) begin
      ready_window = 8 * chirp_length[0];
      ready_stretch = (7 - NUM_CHANNELS) * chirp_length[0] / 2;
      ready_spread = (7 - NUM_CHANNELS) * chirp_length[0] - ready_stretch;
      if (ready_stretch + ready_step * ready_spread > ready_window) ready_step = 2;
      ready_start = chirp_done[0] + 1;
      $display("m_axis_tready low for %0d of every %0d cycles", ready_stretch + ready_spread, ready_window);
    end
    if (error_count == 0) begin
      @(negedge core_clk);
      prologue();
      case (test_name)
        "registers": run_registers();
        "reset_core": run_reset_core();
        "reset_min": run_reset_min();
        "lms_after_scan": begin
          scan_shift_episode();
          run_standard();
        end
        default: run_standard();
      endcase
      if (next_cases != "") run_next_cases();
    end
    finish_run();
  end

endmodule
