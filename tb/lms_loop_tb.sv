// Loop latency and one-cycle tap update of lms_canceller, driven at its own ports
module lms_loop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 16;
  localparam int SHIFT = 20;
  localparam int STEP = 1 << (23 - SHIFT);
  localparam logic [15:0] WINDOW = 16'hA5C3;
  localparam int MARKERS = 4;
  localparam int LAST_SAMPLE = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic adapt = 1'b0;
  logic [4:0] shift = 5'(SHIFT);
  logic [13:0] d = '0;
  logic [15:0] pn_window = WINDOW;
  logic pn_window_active = 1'b0;
  wire [13:0] residual;
  wire [383:0] taps;

  lms_canceller dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .adapt            (adapt),
    .shift            (shift),
    .d                (d),
    .pn_window        (pn_window),
    .pn_window_active (pn_window_active),
    .residual         (residual),
    .taps             (taps)
  );

  real period_ns = 6.25;
  int max_latency = 7;
  int edge_count = 0;
  int error_count = 0;
  int marker_sample [MARKERS];
  int marker_update [MARKERS];
  int markers_seen = 0;
  int updates = 0;
  int latency = 0;
  logic signed [23:0] previous [TAPS];

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("ERROR lms_loop edge %0d: %s", edge_count, message);
  endfunction

  function automatic logic signed [23:0] tap(input int k);
    return taps[24*k +: 24];
  endfunction

  function automatic bit is_marker(input int sample);
    for (int m = 0; m < MARKERS; m++)
      if (marker_sample[m] == sample) return 1'b1;
    return 1'b0;
  endfunction

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.25;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Edges count from the release of rst_n. Sample n is driven in the low phase after edge n, as the CIC
  // register would hold it, and enters L1 at edge n + 1. The markers are the only negative samples, so the
  // only updates with a negative sign are theirs.
  initial begin : stimulus
    int sample;
    int delta;
    int sign;
    bit changed;
    bit consistent;

    if (!$value$plusargs("max_latency=%d", max_latency)) max_latency = 7;
    marker_sample[0] = 60;
    marker_sample[1] = 83;
    marker_sample[2] = 117;
    marker_sample[3] = 150;
    for (int m = 0; m < MARKERS; m++) marker_update[m] = -1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    edge_count = 0;
    for (int k = 0; k < TAPS; k++) previous[k] = '0;

    while (edge_count <= LAST_SAMPLE) begin
      // what the taps did at the edge just passed
      changed = 1'b0;
      consistent = 1'b1;
      sign = 0;
      for (int k = 0; k < TAPS; k++) begin
        delta = int'(tap(k)) - int'(previous[k]);
        if (delta != 0) changed = 1'b1;
        if (k == 0) sign = (delta == 0) ? 0 : ((delta > 0) == WINDOW[0] ? 1 : -1);
        if (delta != sign * (WINDOW[k] ? STEP : -STEP)) consistent = 1'b0;
      end
      if (changed) begin
        updates++;
        if (!consistent || sign == 0) begin
          fail("taps changed at this edge by other than one full step of one sign");
          for (int k = 0; k < TAPS; k++)
            $display("  tap %0d: %0d -> %0d", k, previous[k], tap(k));
        end else if (sign < 0) begin
          if (markers_seen < MARKERS) marker_update[markers_seen] = edge_count;
          markers_seen++;
        end
      end else if (edge_count > 20) begin
        fail("no tap update at this edge, although every sample adapts");
      end
      for (int k = 0; k < TAPS; k++) previous[k] = tap(k);

      // next sample
      sample = edge_count;
      adapt = 1'b1;
      pn_window_active = 1'b1;
      if (is_marker(sample)) d = -14'sd2000;
      else d = 14'sd2000;
      @(negedge clk);
    end

    if (updates == 0) fail("the taps never moved");
    if (markers_seen != MARKERS)
      fail($sformatf("%0d updates with a negative sign, expected %0d", markers_seen, MARKERS));
    for (int m = 0; m < MARKERS && m < markers_seen; m++) begin
      // counted from the entry edge n + 1 to the update edge, both included
      if (marker_update[m] - marker_sample[m] > latency) latency = marker_update[m] - marker_sample[m];
      if (m > 0 && marker_update[m] - marker_sample[m] != marker_update[0] - marker_sample[0])
        fail("the loop latency differs between samples");
      $display("sample %0d entered L1 at edge %0d, its update was at edge %0d", marker_sample[m],
               marker_sample[m] + 1, marker_update[m]);
    end
    if (markers_seen == MARKERS) $display("FIGURE lms_loop_latency %0d", latency);
    if (latency > max_latency)
      fail($sformatf("loop latency %0d edges is over the bound of %0d", latency, max_latency));
    $display("SUMMARY run lms_loop: %0d tap updates, %0d failures", updates, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #(period_ns * 2000.0);
    $display("ERROR lms_loop: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
