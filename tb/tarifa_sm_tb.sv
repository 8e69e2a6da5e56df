// Tarifa-SM top-level testbench
`timescale 1ns/1ps

module tarifa_sm_tb;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MAG_THRESH = 12'h00C;
  localparam logic [11:0] ADDR_SCORE_THRESH = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h014;
  localparam logic [11:0] ADDR_MAP_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_SCORE_CYCLES = 12'h01C;
  localparam int BIST_CLOSED_CYCLES = 5130;

  // STATUS bits
  localparam int CORE_RESET = 0;
  localparam int MAP_BUSY = 1;
  localparam int MAP_FULL = 2;
  localparam int SCORING = 3;
  localparam int RESULTS = 4;
  localparam int TPL_LOADING = 5;
  localparam int SET_READY = 6;
  localparam int BIST_BUSY = 8;
  localparam int BIST_DONE = 9;
  localparam int BIST_FAILED = 10;
  localparam int PIX_ERROR = 12;
  localparam int TPL_ERROR = 13;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] BIST_START = 32'h1;
  localparam logic [31:0] CLEAR_ERRORS = 32'h2;

  // Cases of the reference model, then the bench's own sets
  localparam int FILE_CASES = 19;
  localparam int CASES = 31;
  localparam int VIRUS = 0;
  localparam int VIRUS_B = 1;
  localparam int RAND0 = 2;
  localparam int DR1_97 = 10;
  localparam int DR1_RECT = 11;
  localparam int DR1_ONEORI = 12;
  localparam int NOPEAK = 13;
  localparam int PLATEAU = 14;
  localparam int EDGE = 15;
  localparam int SPREAD0 = 16;
  localparam int SCHED0 = 19;
  localparam int VIRUS_SWAP = 27;
  localparam int VIRUS_B_SWAP = 28;
  localparam int VIRUS_SWAP_HIGH = 29;
  localparam int EMPTY = 30;
  localparam int MAX_WINDOWS = 64;

  // Ports of the block
  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;
  logic pix_valid;
  logic pix_ready;
  logic [31:0] pix_data;
  logic pix_first;
  logic pix_last;
  logic tpl_valid;
  logic tpl_ready;
  logic [63:0] tpl_data;
  logic tpl_first;
  logic tpl_last;
  logic res_valid;
  logic res_ready;
  logic [31:0] res_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic test_mode;
  logic test_se;
  logic [7:0] test_si;
  logic [7:0] test_so;

  tarifa_sm dut (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .tpl_valid(tpl_valid),
    .tpl_ready(tpl_ready),
    .tpl_data(tpl_data),
    .tpl_first(tpl_first),
    .tpl_last(tpl_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_si(test_si),
    .test_so(test_so)
  );

  // Run settings and counters
  string test_name = "virus";
  real period_ns = 7.143;
  real half_ns = 3.572;
  real ctrl_skew_ns = 0.25;
  int skew_ps = 250;
  int seed = 1;
  int errors = 0;
  string first_error = "";
  int cycle = 0;
  int ctrl_cycle = 0;
  int lanes = 4;

  // Report progress
  task automatic note(input string text);
    $display("%11.1f ns  %s: %s", $realtime, test_name, text);
  endtask

  // Report an error
  task automatic fail(input string text);
    errors++;
    if (errors == 1) first_error = text;
    $display("%11.1f ns  %s: ERROR %s", $realtime, test_name, text);
    if (errors >= 40) begin
      note("too many errors, stopping");
      finish_run();
    end
  endtask

  // End the run with its verdict
  task automatic finish_run();
    if (errors == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors, the first: %s", test_name, errors, first_error);
    end
    $finish;
  endtask

  // Core clock from +period_ns
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.143;
    half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(half_ns);
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
    end
  end

  // Control clock at half rate, its rising edges late by the chip's skew
  // Let ctrl_clk fall on a clk edge without the skew, because a second late edge costs a simulation step every cycle.
  initial begin
    ctrl_clk = 1'b0;
    if (!$value$plusargs("ctrl_skew_ps=%d", skew_ps)) skew_ps = 250;
    if (skew_ps < 0 || skew_ps > 500) skew_ps = 250;
    ctrl_skew_ns = skew_ps / 1000.0;
    forever begin
      @(posedge clk);
      if (ctrl_skew_ns > 0.0) #(ctrl_skew_ns);
      ctrl_clk = 1'b1;
      @(posedge clk);
      ctrl_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ctrl_clk) ctrl_cycle <= ctrl_cycle + 1;

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  logic [31:0] window_data [CASES][1024];
  logic [63:0] template_data [CASES][512];
  logic [10:0] case_mag [CASES];
  logic [8:0] case_score [CASES];
  int case_words [CASES];
  logic [31:0] case_result [CASES][4];
  int case_issue [CASES];
  logic [31:0] hex32_high [1024];
  logic [31:0] hex32_low [1024];
  logic [63:0] hex64_high [512];
  logic [63:0] hex64_low [512];
  logic [31:0] small_high [4];
  logic [31:0] small_low [4];

  function automatic string case_name(input int c);
    case (c)
      VIRUS: return "virus";
      VIRUS_B: return "virus_b";
      DR1_97: return "dr1_97";
      DR1_RECT: return "dr1_rect";
      DR1_ONEORI: return "dr1_oneori";
      NOPEAK: return "nopeak";
      PLATEAU: return "plateau";
      EDGE: return "edge";
      SPREAD0, SPREAD0 + 1, SPREAD0 + 2: return $sformatf("spread%0d", c - SPREAD0);
      SCHED0, SCHED0 + 1, SCHED0 + 2, SCHED0 + 3, SCHED0 + 4, SCHED0 + 5, SCHED0 + 6, SCHED0 + 7:
        return $sformatf("sched%0d", c - SCHED0);
      VIRUS_SWAP: return "virus_swap";
      VIRUS_B_SWAP: return "virus_b_swap";
      VIRUS_SWAP_HIGH: return "virus_swap_high";
      EMPTY: return "empty";
      default: return $sformatf("rand%0d", c - RAND0);
    endcase
  endfunction

  // Read one case; every file is read twice over different fills so that a missing or short file shows
  task automatic load_case(input int c);
    string dir;
    bit complete;
    dir = {"tests/cases/", case_name(c), "/"};
    complete = 1'b1;

    for (int i = 0; i < 1024; i++) begin
      hex32_high[i] = '1;
      hex32_low[i] = '0;
    end
    $readmemh({dir, "window.hex"}, hex32_high);
    $readmemh({dir, "window.hex"}, hex32_low);
    for (int i = 0; i < 1024; i++) begin
      if (hex32_high[i] != hex32_low[i]) complete = 1'b0;
      window_data[c][i] = hex32_low[i];
    end

    for (int i = 0; i < 512; i++) begin
      hex64_high[i] = '1;
      hex64_low[i] = '0;
    end
    $readmemh({dir, "template.hex"}, hex64_high);
    $readmemh({dir, "template.hex"}, hex64_low);
    for (int i = 0; i < 512; i++) begin
      if (hex64_high[i] != hex64_low[i]) complete = 1'b0;
      template_data[c][i] = hex64_low[i];
    end

    for (int i = 0; i < 4; i++) begin
      small_high[i] = '1;
      small_low[i] = '0;
    end
    $readmemh({dir, "params.hex"}, small_high, 0, 2);
    $readmemh({dir, "params.hex"}, small_low, 0, 2);
    for (int i = 0; i < 3; i++) begin
      if (small_high[i] != small_low[i]) complete = 1'b0;
    end
    case_mag[c] = small_low[0][10:0];
    case_score[c] = small_low[1][8:0];
    case_words[c] = int'(small_low[2]);
    if (small_low[0] > 2047 || small_low[1] > 511 || case_words[c] < 1 || case_words[c] > 4) complete = 1'b0;

    for (int i = 0; i < 4; i++) begin
      small_high[i] = '1;
      small_low[i] = '0;
    end
    $readmemh({dir, "results.hex"}, small_high);
    $readmemh({dir, "results.hex"}, small_low);
    for (int i = 0; i < 4; i++) begin
      if (i < case_words[c] && small_high[i] != small_low[i]) complete = 1'b0;
      case_result[c][i] = small_low[i];
    end

    if (!complete) begin
      fail($sformatf("case %s is missing or incomplete under %s", case_name(c), dir));
      finish_run();
    end
    case_issue[c] = issue_cycles(c);
    note($sformatf("case %s: MAG_THRESH %0d, SCORE_THRESH %0d, %0d result words, %0d issue cycles",
                   case_name(c), case_mag[c], case_score[c], case_words[c], case_issue[c]));
  endtask

  // Read every case
  task automatic load_cases();
    for (int c = 0; c < FILE_CASES; c++) load_case(c);
    for (int busy = 0; busy < 8; busy++) make_sched_set(SCHED0 + busy, busy);
    make_swapped_case(VIRUS_SWAP, VIRUS);
    make_swapped_case(VIRUS_B_SWAP, VIRUS_B);
    make_high_case();
    make_empty_case();
  endtask

  // Copy a case with rotation 0 swapped for the rotation of all its peaks
  // The best scores stay as they are, and every peak then reports rotation 0, the lowest rotation that reaches it.
  task automatic make_swapped_case(input int c, input int from);
    int rotation;
    rotation = int'(case_result[from][0][27:23]);
    for (int k = 0; k < case_words[from]; k++) begin
      if (case_result[from][k][30] || rotation == 0 || int'(case_result[from][k][27:23]) != rotation) begin
        fail($sformatf("case %s: its peaks do not share one rotation above 0", case_name(from)));
        finish_run();
      end
    end
    for (int b = 0; b < 1024; b++) window_data[c][b] = window_data[from][b];
    for (int b = 0; b < 512; b++) template_data[c][b] = template_data[from][b];
    for (int b = 0; b < 16; b++) begin
      template_data[c][b] = template_data[from][16 * rotation + b];
      template_data[c][16 * rotation + b] = template_data[from][b];
    end
    case_mag[c] = case_mag[from];
    case_score[c] = case_score[from];
    case_words[c] = case_words[from];
    for (int k = 0; k < 4; k++) begin
      case_result[c][k] = case_result[from][k];
      if (k < case_words[c]) case_result[c][k][27:23] = 5'd0;
    end
    case_issue[c] = issue_cycles(c);
    note($sformatf("case %s: %s with rotations 0 and %0d swapped", case_name(c), case_name(from), rotation));
  endtask

  // Score the swapped virus set at the threshold of virus_b, which lies above its best score
  // The first candidate in raster order with the best score is always a peak, so the highest peak gives that score.
  task automatic make_high_case();
    if (case_result[VIRUS][0][30] || case_result[VIRUS][0][22:14] >= case_score[VIRUS_B]) begin
      fail("case virus: its best score is not below the threshold of virus_b");
      finish_run();
    end
    for (int b = 0; b < 1024; b++) window_data[VIRUS_SWAP_HIGH][b] = window_data[VIRUS_SWAP][b];
    for (int b = 0; b < 512; b++) template_data[VIRUS_SWAP_HIGH][b] = template_data[VIRUS_SWAP][b];
    case_mag[VIRUS_SWAP_HIGH] = case_mag[VIRUS_SWAP];
    case_score[VIRUS_SWAP_HIGH] = case_score[VIRUS_B];
    case_words[VIRUS_SWAP_HIGH] = 1;
    case_result[VIRUS_SWAP_HIGH] = '{32'hC000_0000, 32'h0, 32'h0, 32'h0};
    case_issue[VIRUS_SWAP_HIGH] = case_issue[VIRUS_SWAP];
  endtask

  // Make a set of invalid points on a flat window, which gives one none word
  task automatic make_empty_case();
    for (int b = 0; b < 1024; b++) window_data[EMPTY][b] = 32'h8080_8080;
    for (int b = 0; b < 512; b++) template_data[EMPTY][b] = 64'h0;
    case_mag[EMPTY] = 11'h080;
    case_score[EMPTY] = 9'h080;
    case_words[EMPTY] = 1;
    case_result[EMPTY] = '{32'hC000_0000, 32'h0, 32'h0, 32'h0};
    case_issue[EMPTY] = issue_cycles(EMPTY);
  endtask

  // Make a set with nine points of orientation busy and seven of another in every rotation, on a flat window
  // A flat window has no edges, so every score is zero and the window gives one none word whatever the points.
  task automatic make_sched_set(input int c, input int busy);
    int group [8];
    int scarce;
    int doubled;
    int p;
    int k;
    int swap;
    logic [15:0] point;
    for (int b = 0; b < 1024; b++) window_data[c][b] = 32'h8080_8080;
    for (int t = 0; t < 32; t++) begin
      scarce = (busy + 1 + t % 7) % 8;
      doubled = $urandom_range(7);
      for (int g = 0; g < 8; g++) begin

        // one group of each orientation but scarce, with busy twice in one of them
        k = 0;
        group[k++] = busy;
        group[k++] = (g == doubled) ? busy : scarce;
        for (int j = 0; j < 8; j++) begin
          if (j != busy && j != scarce) group[k++] = j;
        end

        // shuffle the group
        for (int i = 7; i > 0; i--) begin
          k = $urandom_range(i);
          swap = group[i];
          group[i] = group[k];
          group[k] = swap;
        end

        // place the points anywhere in the window
        for (int i = 0; i < 8; i++) begin
          p = 8 * g + i;
          point = {1'b1, 3'(group[i]), 6'($urandom), 6'($urandom)};
          template_data[c][16 * t + p / 4][16 * (p % 4) +: 16] = point;
        end
      end
    end
    case_mag[c] = 11'h080;
    case_score[c] = 9'h080;
    case_words[c] = 1;
    case_result[c][0] = 32'hC000_0000;
    case_issue[c] = issue_cycles(c);
  endtask

  // Count the issue cycles of a set: every pass takes as many cycles as its busiest bank
  function automatic int issue_cycles(input int c);
    int count [256];
    int busiest [32];
    int total;
    logic [15:0] point;
    for (int i = 0; i < 256; i++) count[i] = 0;
    for (int p = 0; p < 2048; p++) begin
      point = template_data[c][p / 4][16 * (p % 4) +: 16];
      count[8 * (p / 64) + int'(point[14:12])]++;
    end
    for (int t = 0; t < 32; t++) busiest[t] = 0;
    for (int i = 0; i < 256; i++) begin
      if (count[i] > busiest[i / 8]) busiest[i / 8] = count[i];
    end
    total = 0;
    for (int t = 0; t < 32; t++) total += 16 * busiest[t];
    return total;
  endfunction

  // Sets that the Scoring section says reach the busiest-bank count
  function automatic bit at_lower_bound(input int c);
    string name;
    name = case_name(c);
    return name == "virus" || name == "virus_b" || name == "dr1_97" || name == "dr1_oneori" || c >= SPREAD0;
  endfunction

  function automatic string word_text(input logic [31:0] word);
    return $sformatf("%08h (last %0d none %0d rank %0d rotation %0d score %0d cy %0d cx %0d window %0d)",
                     word, word[31], word[30], word[29:28], word[27:23], word[22:14], word[13:10], word[9:6],
                     word[3:0]);
  endfunction

  // ------------------------------------------------------------------
  // Resets and their checks
  // ------------------------------------------------------------------

  int bist_reopen_cycle = -1;
  int bist_close_cycle = -1;
  int tpl_high_cycle = -1;
  bit bist_watch = 1'b0;
  int core_reset_edges = 0;
  int ctrl_reset_edges = 0;
  int rst_change_cycle = 0;
  int ctrl_rst_change_cycle = 0;

  always @(posedge clk) core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  always @(posedge ctrl_clk) ctrl_reset_edges <= ctrl_rst_n ? 0 : ctrl_reset_edges + 1;
  always @(rst_n) rst_change_cycle = cycle;
  always @(ctrl_rst_n) ctrl_rst_change_cycle = ctrl_cycle;

  // Check the stream ports while the core reset lasts, and note when BIST reopens them
  always @(negedge clk) begin
    if (bist_watch && bist_reopen_cycle < 0 && (pix_ready || tpl_ready || res_valid)) bist_reopen_cycle = cycle;
    if (tpl_ready) tpl_high_cycle = cycle;
    if (core_reset_edges >= 3) begin
      if (pix_ready) fail("pix_ready is high during the core reset");
      if (tpl_ready) fail("tpl_ready is high during the core reset");
      if (res_valid) fail("res_valid is high during the core reset");
    end
  end

  // Check that outputs change only at edges of their own clock, resets included
  real clk_edge_ns = -1.0;
  real ctrl_edge_ns = -1.0;

  always @(posedge clk) clk_edge_ns = $realtime;
  always @(posedge ctrl_clk) ctrl_edge_ns = $realtime;

  // Allow a change at the fall of a reset pin in test mode, because the pin then clears its domain at once
  real core_fall_ns = -1.0;
  real ctrl_fall_ns = -1.0;

  always @(negedge rst_n) if (test_mode) core_fall_ns = $realtime;
  always @(negedge ctrl_rst_n) if (test_mode) ctrl_fall_ns = $realtime;

  always @(pix_ready or tpl_ready or res_valid or res_data) begin
    if ($realtime > 0.0 && $realtime != clk_edge_ns && $realtime != core_fall_ns)
      fail("a stream output changed between clk edges");
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or s_axi_rvalid or
           s_axi_rdata or s_axi_rresp) begin
    if ($realtime > 0.0 && $realtime != ctrl_edge_ns && $realtime != ctrl_fall_ns)
      fail("an AXI output changed between ctrl_clk edges");
  end

  // Check the AXI outputs while the control reset lasts, and the held responses
  logic b_waiting = 1'b0;
  logic [1:0] b_waiting_resp;
  logic r_waiting = 1'b0;
  logic [33:0] r_waiting_beat;

  always @(posedge ctrl_clk) begin
    if (ctrl_reset_edges >= 3) begin
      if (s_axi_awready) fail("s_axi_awready is high during the control reset");
      if (s_axi_wready) fail("s_axi_wready is high during the control reset");
      if (s_axi_bvalid) fail("s_axi_bvalid is high during the control reset");
      if (s_axi_arready) fail("s_axi_arready is high during the control reset");
      if (s_axi_rvalid) fail("s_axi_rvalid is high during the control reset");
    end
    if (ctrl_rst_n && ctrl_rst_change_cycle < ctrl_cycle - 1) begin
      if (b_waiting && (!s_axi_bvalid || s_axi_bresp != b_waiting_resp))
        fail("write response changed before it was taken");
      if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_waiting_beat))
        fail("read response changed before it was taken");
      if (s_axi_bvalid && !s_axi_bready && s_axi_awvalid && s_axi_awready)
        fail("a write address was taken while a write response waited");
      if (s_axi_rvalid && !s_axi_rready && s_axi_arvalid && s_axi_arready)
        fail("a read address was taken while a read response waited");
    end
    b_waiting = ctrl_rst_n && s_axi_bvalid && !s_axi_bready;
    b_waiting_resp = s_axi_bresp;
    r_waiting = ctrl_rst_n && s_axi_rvalid && !s_axi_rready;
    r_waiting_beat = {s_axi_rresp, s_axi_rdata};
  end

  // Drop the bench's AXI requests with the control reset
  always @(negedge ctrl_rst_n) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  end

  // Assert the core reset at an offset after a clk edge
  task automatic core_reset_assert(input real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    note($sformatf("rst_n asserted %.1f ns after a clk edge", offset_ns));
  endtask

  // Release the core reset at an offset after a clk edge
  task automatic core_reset_release(input real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
    note($sformatf("rst_n released %.1f ns after a clk edge", offset_ns));
  endtask

  // Check the core reset from the control port while it lasts
  task automatic check_in_core_reset();
    logic [31:0] value;
    logic [1:0] resp;
    repeat (4) @(negedge ctrl_clk);
    axi_read(ADDR_STATUS, value, resp);
    if (resp != OKAY || !value[CORE_RESET]) fail($sformatf("STATUS during the core reset: %08h, response %0d", value, resp));
    if (value[BIST_BUSY] || value[SCORING] || value[SET_READY]) fail($sformatf("STATUS during the core reset shows core state: %08h", value));
    write_expect(ADDR_COMMAND, CLEAR_ERRORS, 4'hF, SLVERR, "CLEAR_ERRORS during the core reset");
    write_expect(ADDR_COMMAND, BIST_START, 4'hF, SLVERR, "BIST_START during the core reset");
    read_expect(ADDR_MAG_THRESH, 32'(mag_shadow), OKAY, "MAG_THRESH during the core reset");
    read_expect(ADDR_SCORE_THRESH, 32'(score_shadow), OKAY, "SCORE_THRESH during the core reset");
  endtask

  // Pulse the control reset at offsets after ctrl_clk edges; the bench's master is reset with it
  task automatic ctrl_reset_pulse(input real fall_ns, input int length, input real rise_ns);
    @(posedge ctrl_clk);
    #(fall_ns);
    ctrl_rst_n = 1'b0;
    mag_shadow = 11'h080;
    score_shadow = 9'h080;
    note($sformatf("ctrl_rst_n asserted %.1f ns after a ctrl_clk edge", fall_ns));
    repeat (length) @(posedge ctrl_clk);
    #(rise_ns);
    ctrl_rst_n = 1'b1;
    note($sformatf("ctrl_rst_n released %.1f ns after a ctrl_clk edge", rise_ns));
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit bist_start_pending = 1'b0;
  int bist_accepts = 0;
  int axi_b_delay = 0;
  int axi_r_delay = 0;
  int axi_w_lag = 0;
  logic [10:0] mag_shadow = 11'h080;
  logic [8:0] score_shadow = 9'h080;

  // Requests to the write and read masters; each master serves its queue in order
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    bit now;
  } axi_request_t;

  axi_request_t write_requests [$];
  event write_queued;
  event write_done;
  event read_queued;
  event read_done;
  int write_issued = 0;
  int write_completed = 0;
  logic [1:0] write_resp_log [256];
  bit write_aborted_log [256];
  int write_edge_log [256];
  axi_request_t read_requests [$];
  int read_issued = 0;
  int read_completed = 0;
  logic [31:0] read_data_log [256];
  logic [1:0] read_resp_log [256];
  bit read_aborted_log [256];
  int read_edge_log [256];
  int read_ar_cycle_log [256];
  int read_r_cycle_log [256];

  function automatic bit is_bist_start(input axi_request_t request);
    return request.addr[11:2] == ADDR_COMMAND[11:2] && request.strb[0] && request.data[0];
  endfunction

  // Check that BIST_DONE never shows while the first run since the core reset is still busy
  task automatic check_bist_flags(input logic [31:0] value);
    if (value[BIST_BUSY] && value[BIST_DONE] && bist_accepts < 2 && !bist_start_pending)
      fail($sformatf("STATUS %08h shows BIST_DONE while the first BIST run since the core reset is busy", value));
  endtask

  // Note the cycles at which a read address and its data are first offered
  int arvalid_cycle = -1;
  int rvalid_cycle = -1;
  bit arvalid_before = 1'b0;
  bit rvalid_before = 1'b0;

  // Note the cycle before the clk edge at which a write is taken
  int write_taken_cycle = -1;

  always @(negedge clk) begin
    if (!ctrl_clk && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) write_taken_cycle = cycle;
  end

  always @(negedge clk) begin
    if (s_axi_arvalid && !arvalid_before) arvalid_cycle = cycle;
    if (s_axi_rvalid && !rvalid_before) rvalid_cycle = cycle;
    arvalid_before = s_axi_arvalid;
    rvalid_before = s_axi_rvalid;
  end

  // Write one register; now = present in the current cycle instead of at the next falling edge
  task automatic axi_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input bit now, output logic [1:0] resp, output bit aborted,
                                output int taken_edge);
    int id;
    id = write_issued;
    write_issued++;
    write_requests.push_back({addr, data, strb, now});
    ->write_queued;
    while (write_completed <= id) @(write_done);
    resp = write_resp_log[id % 256];
    aborted = write_aborted_log[id % 256];
    taken_edge = write_edge_log[id % 256];
  endtask

  // Read one register; the cycle numbers are of clk
  task automatic axi_read_full(input logic [11:0] addr, input bit now, output logic [31:0] data,
                               output logic [1:0] resp, output bit aborted, output int ar_edge,
                               output int ar_cycle, output int r_cycle);
    int id;
    id = read_issued;
    read_issued++;
    read_requests.push_back({addr, 32'h0, 4'h0, now});
    ->read_queued;
    while (read_completed <= id) @(read_done);
    data = read_data_log[id % 256];
    resp = read_resp_log[id % 256];
    aborted = read_aborted_log[id % 256];
    ar_edge = read_edge_log[id % 256];
    ar_cycle = read_ar_cycle_log[id % 256];
    r_cycle = read_r_cycle_log[id % 256];
  endtask

  // Write master
  initial begin : write_master
    axi_request_t request;
    bit aborted;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    logic [1:0] resp;
    logic [1:0] b_resp;
    int taken_edge;
    int aw_wait;
    int w_wait;
    int b_wait;
    int loops;
    forever begin
      while (write_requests.size() == 0) @(write_queued);
      request = write_requests.pop_front();
      write_busy = 1'b1;
      if (is_bist_start(request)) bist_start_pending = 1'b1;
      if (!request.now) @(negedge ctrl_clk);
      while (!ctrl_rst_n) @(negedge ctrl_clk);

      // present address and data
      aborted = 1'b0;
      resp = 2'b11;
      taken_edge = -1;
      aw_wait = (axi_w_lag < 0) ? -axi_w_lag : 0;
      w_wait = (axi_w_lag > 0) ? axi_w_lag : 0;
      b_wait = axi_b_delay;
      aw_done = 1'b0;
      w_done = 1'b0;
      b_done = 1'b0;
      loops = 0;
      s_axi_awaddr = request.addr;
      s_axi_awprot = 3'($urandom);
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strb;

      // a request made between edges is first judged at the next falling edge
      if (request.now && ctrl_clk) begin
        s_axi_awvalid = aw_wait == 0;
        s_axi_wvalid = w_wait == 0;
        @(negedge ctrl_clk);
      end
      while (!b_done) begin
        s_axi_awvalid = !aw_done && aw_wait == 0;
        s_axi_wvalid = !w_done && w_wait == 0;
        s_axi_bready = (aw_done && w_done) ? (b_wait == 0) : (axi_b_delay == 0);
        aw_hs = s_axi_awvalid && s_axi_awready;
        w_hs = s_axi_wvalid && s_axi_wready;
        b_hs = s_axi_bvalid && s_axi_bready;
        b_resp = s_axi_bresp;
        if (s_axi_bvalid && !(aw_done && w_done))
          fail($sformatf("write response to %03h before the write was taken", request.addr));
        if (aw_hs != w_hs && !aw_done && !w_done && s_axi_awvalid && s_axi_wvalid)
          fail($sformatf("write to %03h: address and data taken at different edges", request.addr));
        @(negedge ctrl_clk or negedge ctrl_rst_n);
        if (!ctrl_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (aw_hs) aw_done = 1'b1;
        if (w_hs) w_done = 1'b1;
        if ((aw_hs || w_hs) && aw_done && w_done) taken_edge = ctrl_cycle;
        if (aw_wait > 0) aw_wait--;
        if (w_wait > 0) w_wait--;
        if (aw_done && w_done && !(aw_hs || w_hs) && b_wait > 0) b_wait--;
        if (b_hs) begin
          b_done = 1'b1;
          resp = b_resp;
        end
        loops++;
        if (loops > 2000) begin
          fail($sformatf("write to %03h got no response", request.addr));
          aborted = 1'b1;
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      if (is_bist_start(request)) begin
        bist_start_pending = 1'b0;
        if (!aborted && resp == OKAY) bist_accepts++;
      end
      write_resp_log[write_completed % 256] = aborted ? 2'b11 : resp;
      write_aborted_log[write_completed % 256] = aborted;
      write_edge_log[write_completed % 256] = taken_edge;
      write_busy = 1'b0;
      write_completed++;
      ->write_done;
    end
  end

  // Read master
  initial begin : read_master
    axi_request_t request;
    bit aborted;
    bit ar_done;
    bit r_done;
    bit ar_hs;
    bit r_hs;
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] r_data;
    logic [1:0] r_resp;
    int ar_edge;
    int ar_cycle;
    int r_cycle;
    int r_wait;
    int loops;
    forever begin
      while (read_requests.size() == 0) @(read_queued);
      request = read_requests.pop_front();
      read_busy = 1'b1;
      if (!request.now) @(negedge ctrl_clk);
      while (!ctrl_rst_n) @(negedge ctrl_clk);

      // present the address
      aborted = 1'b0;
      data = '0;
      resp = 2'b11;
      ar_edge = -1;
      ar_cycle = -1;
      r_cycle = -1;
      r_wait = axi_r_delay;
      ar_done = 1'b0;
      r_done = 1'b0;
      loops = 0;
      s_axi_araddr = request.addr;
      s_axi_arprot = 3'($urandom);

      // a request made between edges is first judged at the next falling edge
      if (request.now && ctrl_clk) begin
        s_axi_arvalid = 1'b1;
        @(negedge ctrl_clk);
      end
      while (!r_done) begin
        s_axi_arvalid = !ar_done;
        s_axi_rready = ar_done ? (r_wait == 0) : (axi_r_delay == 0);
        ar_hs = s_axi_arvalid && s_axi_arready;
        r_hs = s_axi_rvalid && s_axi_rready;
        r_data = s_axi_rdata;
        r_resp = s_axi_rresp;
        if (s_axi_rvalid && !ar_done) fail($sformatf("read response from %03h before the read was taken", request.addr));
        if (ar_hs) ar_cycle = cycle;
        @(negedge ctrl_clk or negedge ctrl_rst_n);
        if (!ctrl_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (ar_hs) begin
          ar_done = 1'b1;
          ar_edge = ctrl_cycle;
        end else if (ar_done && r_wait > 0) begin
          r_wait--;
        end
        if (r_hs) begin
          r_done = 1'b1;
          data = r_data;
          resp = r_resp;
          r_cycle = cycle;
        end
        loops++;
        if (loops > 2000) begin
          fail($sformatf("read of %03h got no response", request.addr));
          aborted = 1'b1;
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      if (!aborted && resp == OKAY && request.addr[11:2] == ADDR_STATUS[11:2]) check_bist_flags(data);
      read_data_log[read_completed % 256] = data;
      read_resp_log[read_completed % 256] = aborted ? 2'b11 : resp;
      read_aborted_log[read_completed % 256] = aborted;
      read_edge_log[read_completed % 256] = ar_edge;
      read_ar_cycle_log[read_completed % 256] = ar_cycle;
      read_r_cycle_log[read_completed % 256] = r_cycle;
      read_busy = 1'b0;
      read_completed++;
      ->read_done;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aborted;
    int taken_edge;
    axi_write_full(addr, data, strb, 1'b0, resp, aborted, taken_edge);
    if (aborted) resp = 2'b11;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit aborted;
    int ar_edge;
    int ar_cycle;
    int r_cycle;
    axi_read_full(addr, 1'b0, data, resp, aborted, ar_edge, ar_cycle, r_cycle);
    if (aborted) resp = 2'b11;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expected, input string what);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp != expected) fail($sformatf("%s: write response %0d, expected %0d", what, resp, expected));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp,
                             input string what);
    logic [31:0] value;
    logic [1:0] resp;
    axi_read(addr, value, resp);
    if (resp != expected_resp) fail($sformatf("%s: read response %0d, expected %0d", what, resp, expected_resp));
    else if (value != expected) fail($sformatf("%s: read %08h, expected %08h", what, value, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [1:0] resp;
    axi_read(ADDR_STATUS, value, resp);
    if (resp != OKAY) fail($sformatf("STATUS read response %0d", resp));
  endtask

  // Check STATUS bits against a mask of the bits that matter
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_status(value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, value, expected, mask));
  endtask

  // Write the thresholds of a case where they differ
  task automatic write_mag(input int c);
    if (mag_shadow != case_mag[c]) begin
      write_expect(ADDR_MAG_THRESH, 32'(case_mag[c]), 4'hF, OKAY, "MAG_THRESH");
      mag_shadow = case_mag[c];
    end
  endtask

  task automatic write_score(input int c);
    if (score_shadow != case_score[c]) begin
      write_expect(ADDR_SCORE_THRESH, 32'(case_score[c]), 4'hF, OKAY, "SCORE_THRESH");
      score_shadow = case_score[c];
    end
  endtask

  task automatic write_thresholds(input int c);
    write_mag(c);
    write_score(c);
  endtask

  function automatic bit thresholds_match(input int c);
    return mag_shadow == case_mag[c] && score_shadow == case_score[c];
  endfunction

  // ------------------------------------------------------------------
  // STATUS poller
  // ------------------------------------------------------------------

  bit poll_on = 1'b0;
  bit poll_active = 1'b0;
  bit scoring_seen = 1'b0;
  int scoring_high_ar = -1;
  int previous_ar = 0;
  real previous_r_ns = 0.0;
  int rise_low_ar [$];
  int rise_high_r [$];
  real rise_ns [$];
  int fall_high_ar [$];
  int fall_low_r [$];
  real fall_high_ns [$];
  int bist_busy_ar = -1;

  task automatic record_status(input logic [31:0] value, input int ar_cycle, input int r_cycle);
    if (rst_n && rst_change_cycle < ar_cycle - 8 && value[CORE_RESET])
      fail($sformatf("STATUS.CORE_RESET is set outside a core reset (%08h)", value));
    if (!rst_n && rst_change_cycle < ar_cycle - 8 && !value[CORE_RESET])
      fail($sformatf("STATUS.CORE_RESET is clear during a core reset (%08h)", value));
    if (value[31:20] != 0 || value[15:14] != 0 || value[11] || value[7])
      fail($sformatf("STATUS has unused bits set: %08h", value));
    if (value[SCORING]) scoring_high_ar = ar_cycle;
    if (value[BIST_BUSY]) bist_busy_ar = ar_cycle;
    if (value[SCORING] && !scoring_seen) begin
      rise_low_ar.push_back(previous_ar);
      rise_high_r.push_back(r_cycle);
      rise_ns.push_back($realtime);
    end
    if (!value[SCORING] && scoring_seen) begin
      fall_high_ar.push_back(previous_ar);
      fall_low_r.push_back(r_cycle);
      fall_high_ns.push_back(previous_r_ns);
    end
    scoring_seen = value[SCORING];
    previous_ar = ar_cycle;
    previous_r_ns = $realtime;
  endtask

  initial begin : status_poller
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    int ar_edge;
    int ar_cycle;
    int r_cycle;
    forever begin
      if (!poll_on || !ctrl_rst_n) begin
        poll_active = 1'b0;
        @(negedge ctrl_clk);
      end else begin
        poll_active = 1'b1;
        axi_read_full(ADDR_STATUS, 1'b0, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
        if (!aborted) begin
          if (resp != OKAY) fail($sformatf("STATUS poll response %0d", resp));
          else record_status(value, ar_cycle, r_cycle);
        end
      end
    end
  end

  // Stop the poller and wait until the read channel is free
  task automatic poller_stop();
    poll_on = 1'b0;
    while (poll_active || read_busy || read_requests.size() > 0) @(negedge ctrl_clk);
  endtask

  // ------------------------------------------------------------------
  // Windows, expected results and the result port
  // ------------------------------------------------------------------

  int windows = 0;
  int win_case [MAX_WINDOWS];
  bit win_expect [MAX_WINDOWS];
  bit win_set_ok [MAX_WINDOWS];
  bit win_last_taken [MAX_WINDOWS];
  int win_beats [MAX_WINDOWS];
  int win_first_beat [MAX_WINDOWS];
  int win_last_beat [MAX_WINDOWS];
  int win_tag [MAX_WINDOWS];
  int win_words [MAX_WINDOWS];
  bit win_res_started [MAX_WINDOWS];
  bit win_done [MAX_WINDOWS];
  int win_res_first [MAX_WINDOWS];
  int win_map_reg [MAX_WINDOWS];
  int win_score_reg [MAX_WINDOWS];
  int win_rise [MAX_WINDOWS];
  int expected_queue [$];
  event window_finished;
  int tag_count = 0;
  int last_done_cycle = -1;
  int last_words = 0;
  int res_stall_pct = 0;
  bit res_hold = 1'b0;

  function automatic int new_window(input int c, input bit expected);
    int w;
    w = windows;
    windows++;
    if (w >= MAX_WINDOWS) begin
      $display("BENCH FAIL too many windows");
      $finish;
    end
    win_case[w] = c;
    win_expect[w] = expected;
    win_set_ok[w] = 1'b1;
    win_last_taken[w] = 1'b0;
    win_beats[w] = 0;
    win_first_beat[w] = -1;
    win_last_beat[w] = -1;
    win_tag[w] = -1;
    win_words[w] = 0;
    win_res_started[w] = 1'b0;
    win_done[w] = 1'b0;
    win_res_first[w] = -1;
    win_map_reg[w] = -1;
    win_score_reg[w] = -1;
    win_rise[w] = -1;
    return w;
  endfunction

  // Queue a window's results once its last beat is taken
  task automatic expect_window(input int w);
    win_tag[w] = tag_count % 16;
    tag_count++;
    expected_queue.push_back(w);
    note($sformatf("window %0d (%s) taken in %0d cycles, expecting tag %0d", w, case_name(win_case[w]),
                   win_last_beat[w] - win_first_beat[w] + 1, win_tag[w]));
  endtask

  // Forget expected results when the core reset drops them
  always @(negedge rst_n) begin
    if (expected_queue.size() > 0) note($sformatf("core reset drops the results of %0d windows", expected_queue.size()));
    expected_queue.delete();
    tag_count = 0;
    last_done_cycle = -1;
    bist_accepts = 0;
  end

  // Compare one result word with the model
  task automatic take_result(input logic [31:0] word);
    int w;
    int c;
    int k;
    logic [31:0] expected;
    if (word[31]) last_words++;
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected result word %s", word_text(word)));
      return;
    end
    w = expected_queue[0];
    c = win_case[w];
    k = win_words[w];
    expected = case_result[c][k] | 32'(win_tag[w]);
    if (k == 0) begin
      win_res_first[w] = cycle;
      win_res_started[w] = 1'b1;
      if (last_done_cycle >= 0 && cycle - last_done_cycle < 4096)
        fail($sformatf("window %0d: first result word %0d cycles after the previous window's last, less than one scoring",
                       w, cycle - last_done_cycle));
    end
    if (word != expected)
      fail($sformatf("window %0d (%s) word %0d: got %s, expected %s", w, case_name(c), k, word_text(word),
                     word_text(expected)));
    win_words[w]++;
    if (win_words[w] == case_words[c]) begin
      win_done[w] = 1'b1;
      ->window_finished;
      last_done_cycle = cycle;
      void'(expected_queue.pop_front());
      note($sformatf("window %0d (%s) tag %0d: %0d result words checked", w, case_name(c), win_tag[w], case_words[c]));
    end
  endtask

  // Drive res_ready and take words; a waiting word must stay as it is
  initial begin : result_port
    logic waiting;
    logic [31:0] waiting_word;
    res_ready = 1'b0;
    waiting = 1'b0;
    waiting_word = '0;
    forever begin
      @(negedge clk);
      if (waiting && rst_n && rst_change_cycle < cycle - 1) begin
        if (!res_valid) fail("res_valid fell before its word was taken");
        else if (res_data != waiting_word) fail("res_data changed while its word waited");
      end
      res_ready = !res_hold && (res_stall_pct == 0 || $urandom_range(99) >= res_stall_pct);
      if (res_valid && res_ready && rst_n) take_result(res_data);
      waiting = res_valid && !res_ready;
      waiting_word = res_data;
    end
  end

  // Wait for a window's results
  task automatic wait_window_done(input int w, input int limit);
    int start;
    start = cycle;
    while (!win_done[w]) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("window %0d (%s): results not complete after %0d cycles (%0d words)", w,
                       case_name(win_case[w]), limit, win_words[w]));
        return;
      end
    end
  endtask

  // Check that no result word of a window has appeared yet
  task automatic expect_no_results(input int w, input string what);
    if (win_res_started[w]) fail($sformatf("%s: window %0d gave results", what, w));
  endtask

  // ------------------------------------------------------------------
  // Stream drivers
  // ------------------------------------------------------------------

  int pix_gap_pct = 0;
  int tpl_gap_pct = 0;
  bit pix_stop = 1'b0;
  bit tpl_stop = 1'b0;
  int pix_taken = 0;
  int tpl_taken = 0;
  int tpl_first_cycle = -1;
  int pix_taken_cycle = -1;
  int pix_last_cycle = -1;
  int tpl_last_cycle = -1;

  // Commands to the stream drivers: beats from..to of a case, flags at first_at and last_at (-1: none)
  typedef struct packed {
    int c;
    int from;
    int to;
    int first_at;
    int last_at;
    int w;
  } stream_command_t;

  stream_command_t pix_commands [$];
  event pix_queued;
  event pix_done;
  event tpl_queued;
  event tpl_done;
  int pix_issued = 0;
  int pix_completed = 0;
  int pix_sent_log [64];
  stream_command_t tpl_commands [$];
  int tpl_issued = 0;
  int tpl_completed = 0;
  int tpl_sent_log [64];

  // Send pixel beats, as part of window w if w is not negative; sent = beats taken
  task automatic stream_pixels(input int c, input int from, input int to, input int first_at, input int last_at,
                               input int w, output int sent);
    int id;
    id = pix_issued;
    pix_issued++;
    pix_commands.push_back({c, from, to, first_at, last_at, w});
    ->pix_queued;
    while (pix_completed <= id) @(pix_done);
    sent = pix_sent_log[id % 64];
  endtask

  task automatic send_pixels(input int c, input int from, input int to, input int first_at, input int last_at,
                             output int sent);
    stream_pixels(c, from, to, first_at, last_at, -1, sent);
  endtask

  // Queue template beats for the driver, and wait for them; sent = beats taken
  task automatic queue_template(input int c, input int from, input int to, input int first_at, input int last_at,
                                output int id);
    id = tpl_issued;
    tpl_issued++;
    tpl_commands.push_back({c, from, to, first_at, last_at, 32'hFFFF_FFFF});
    ->tpl_queued;
  endtask

  task automatic wait_template(input int id, output int sent);
    while (tpl_completed <= id) @(tpl_done);
    sent = tpl_sent_log[id % 64];
  endtask

  task automatic send_template(input int c, input int from, input int to, input int first_at, input int last_at,
                               output int sent);
    int id;
    queue_template(c, from, to, first_at, last_at, id);
    wait_template(id, sent);
  endtask

  // Send a whole template set
  task automatic send_set(input int c);
    int sent;
    note($sformatf("loading template set %s", case_name(c)));
    send_template(c, 0, 511, 0, 511, sent);
    if (sent == 512) note($sformatf("template set %s taken", case_name(c)));
  endtask

  // Send beats of a window; its last beat waits for the window's set
  task automatic send_window_part(input int w, input int from, input int to);
    int sent;
    stream_pixels(win_case[w], from, to, 0, 1023, w, sent);
  endtask

  task automatic send_window(input int w);
    send_window_part(w, 0, 1023);
  endtask

  // Leave an idle port with a first flag and no valid, which must start nothing
  task automatic idle_pixels();
    pix_valid = 1'b0;
    pix_data = $urandom;
    pix_first = 1'b1;
    pix_last = 1'b0;
  endtask

  task automatic idle_template();
    tpl_valid = 1'b0;
    tpl_data = {$urandom, $urandom};
    tpl_first = 1'b1;
    tpl_last = 1'b0;
  endtask

  // Pixel driver; a beat is offered at a falling edge and taken at the next rising edge if pix_ready is high
  initial begin : pixel_driver
    stream_command_t command;
    int sent;
    pix_valid = 1'b0;
    forever begin
      while (pix_commands.size() == 0) @(pix_queued);
      command = pix_commands.pop_front();
      if (clk) @(negedge clk);
      sent = 0;
      for (int b = command.from; b <= command.to && !pix_stop; b++) begin

        // hold the last beat until the window's set is loaded
        if (command.w >= 0 && b == 1023) begin
          while (!win_set_ok[command.w] && !pix_stop) begin
            pix_valid = 1'b0;
            @(negedge clk);
          end
        end

        // leave random gaps
        while (!pix_stop && pix_gap_pct > 0 && $urandom_range(99) < pix_gap_pct) begin
          pix_valid = 1'b0;
          pix_data = $urandom;
          pix_first = 1'($urandom);
          pix_last = 1'($urandom);
          @(negedge clk);
        end

        // offer the beat until it is taken
        pix_valid = 1'b1;
        pix_data = window_data[command.c][b];
        pix_first = (b == command.first_at);
        pix_last = (b == command.last_at);
        while (!pix_ready && !pix_stop) @(negedge clk);
        if (pix_stop) break;
        pix_taken++;
        pix_taken_cycle = cycle;
        sent++;
        if (pix_last) pix_last_cycle = cycle;
        if (command.w >= 0) begin
          win_beats[command.w]++;
          if (b == 0) win_first_beat[command.w] = cycle;
          if (b == 1023) begin
            win_last_beat[command.w] = cycle;
            win_last_taken[command.w] = 1'b1;
            if (win_expect[command.w]) expect_window(command.w);
          end
        end
        @(negedge clk);
      end
      idle_pixels();
      if (pix_stop && command.w >= 0)
        note($sformatf("window %0d (%s) stopped after %0d beats", command.w, case_name(command.c), win_beats[command.w]));
      pix_sent_log[pix_completed % 64] = sent;
      pix_completed++;
      ->pix_done;
    end
  end

  // Template driver
  initial begin : template_driver
    stream_command_t command;
    int sent;
    tpl_valid = 1'b0;
    forever begin
      while (tpl_commands.size() == 0) @(tpl_queued);
      command = tpl_commands.pop_front();
      if (clk) @(negedge clk);
      sent = 0;
      tpl_first_cycle = -1;
      for (int b = command.from; b <= command.to && !tpl_stop; b++) begin

        // leave random gaps
        while (!tpl_stop && tpl_gap_pct > 0 && $urandom_range(99) < tpl_gap_pct) begin
          tpl_valid = 1'b0;
          tpl_data = {$urandom, $urandom};
          tpl_first = 1'($urandom);
          tpl_last = 1'($urandom);
          @(negedge clk);
        end

        // offer the beat until it is taken
        tpl_valid = 1'b1;
        tpl_data = template_data[command.c][b];
        tpl_first = (b == command.first_at);
        tpl_last = (b == command.last_at);
        while (!tpl_ready && !tpl_stop) @(negedge clk);
        if (tpl_stop) break;
        if (sent == 0) tpl_first_cycle = cycle;
        if (tpl_last) tpl_last_cycle = cycle;
        tpl_taken++;
        sent++;
        @(negedge clk);
      end
      idle_template();
      tpl_sent_log[tpl_completed % 64] = sent;
      tpl_completed++;
      ->tpl_done;
    end
  end

  // Wait until a window's scoring has started, from STATUS or from its first result word
  task automatic wait_scoring_started(input int w);
    int start;
    start = cycle;
    while (!win_last_taken[w]) begin
      @(negedge clk);
      if (cycle - start > 400000) begin
        fail($sformatf("window %0d was never taken", w));
        return;
      end
    end
    start = cycle;
    while (!(scoring_high_ar > win_last_beat[w] || win_res_started[w])) begin
      @(negedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("window %0d: scoring not seen in STATUS within 60000 cycles of its last beat", w));
        return;
      end
    end
  endtask

  // Score windows back to back; SCORE_THRESH and the set of a window follow the scoring start of the one before
  task automatic run_windows(input int ids[$]);
    foreach (ids[i]) win_set_ok[ids[i]] = 1'b0;
    fork
      begin : sets
        for (int i = 0; i < ids.size(); i++) begin
          if (i > 0) wait_scoring_started(ids[i - 1]);
          write_score(win_case[ids[i]]);
          send_set(win_case[ids[i]]);
          win_set_ok[ids[i]] = 1'b1;
        end
      end
      begin : pixels
        for (int i = 0; i < ids.size(); i++) begin
          write_mag(win_case[ids[i]]);
          send_window(ids[i]);
        end
      end
    join
    wait_window_done(ids[ids.size() - 1], 200000);
  endtask

  // Read MAP_CYCLES while each window is scored and SCORE_CYCLES after
  task automatic read_cycle_registers(input int ids[$]);
    logic [31:0] value;
    logic [1:0] resp;
    int k;
    int start;
    foreach (ids[i]) begin
      wait_scoring_started(ids[i]);
      k = -1;
      start = cycle;
      while (k < 0) begin
        for (int j = 0; j < rise_high_r.size(); j++) begin
          if (k < 0 && rise_high_r[j] > win_last_beat[ids[i]]) k = j;
        end
        if (k < 0) begin
          @(negedge clk);
          if (cycle - start > 60000) begin
            fail($sformatf("window %0d: STATUS.SCORING never seen high", ids[i]));
            return;
          end
        end
      end
      win_rise[ids[i]] = k;
      axi_read(ADDR_MAP_CYCLES, value, resp);
      if (resp != OKAY || value[31:16] != 0) fail($sformatf("MAP_CYCLES read %08h, response %0d", value, resp));
      win_map_reg[ids[i]] = int'(value[15:0]);
      start = cycle;
      while (fall_low_r.size() <= k) begin
        @(negedge clk);
        if (cycle - start > 100000) begin
          fail($sformatf("window %0d: STATUS.SCORING never fell", ids[i]));
          return;
        end
      end
      axi_read(ADDR_SCORE_CYCLES, value, resp);
      if (resp != OKAY || value[31:16] != 0) fail($sformatf("SCORE_CYCLES read %08h, response %0d", value, resp));
      win_score_reg[ids[i]] = int'(value[15:0]);
      note($sformatf("window %0d (%s): MAP_CYCLES %0d, SCORE_CYCLES %0d", ids[i], case_name(win_case[ids[i]]),
                     win_map_reg[ids[i]], win_score_reg[ids[i]]));
    end
  endtask

  // Cross-check the cycle registers against the ports and STATUS; bound = check the busiest-bank count too
  task automatic check_cycle_registers(input int ids[$], input bit bound);
    int w;
    int k;
    int span;
    int map;
    int score;
    int issue;
    int minimum;
    foreach (ids[i]) begin
      w = ids[i];
      k = win_rise[w];
      map = win_map_reg[w];
      score = win_score_reg[w];
      if (k < 0 || map < 0 || score < 0 || !win_done[w]) begin
        fail($sformatf("window %0d: cycle registers not read", w));
        continue;
      end
      span = win_last_beat[w] - win_first_beat[w] + 1;
      minimum = (lanes == 2) ? 2047 : 1024;
      issue = case_issue[win_case[w]];

      // map build
      if (map < span || map < minimum)
        fail($sformatf("window %0d: MAP_CYCLES %0d is less than the %0d cycles its beats took", w, map, span));
      if (map > rise_high_r[k] - win_first_beat[w] + 1)
        fail($sformatf("window %0d: MAP_CYCLES %0d exceeds the %0d cycles from its first beat to STATUS.SCORING", w, map,
                       rise_high_r[k] - win_first_beat[w] + 1));
      if (map + score > win_res_first[w] - win_first_beat[w] + 1)
        fail($sformatf("window %0d: MAP_CYCLES %0d and SCORE_CYCLES %0d exceed the %0d cycles to its first result", w,
                       map, score, win_res_first[w] - win_first_beat[w] + 1));

      // scoring
      if (score < issue)
        fail($sformatf("window %0d: SCORE_CYCLES %0d is less than the %0d issue cycles of its set", w, score, issue));
      if (bound && at_lower_bound(win_case[w]) && score > issue + 16)
        fail($sformatf("window %0d: SCORE_CYCLES %0d exceeds the %0d issue cycles of its set plus 16", w, score, issue));
      if (score > 512 * 64 + 16)
        fail($sformatf("window %0d: SCORE_CYCLES %0d exceeds 64 cycles a pass plus 16", w, score));
      if (!at_lower_bound(win_case[w]))
        note($sformatf("window %0d (%s): scoring takes %0d%% of the busiest-bank count", w, case_name(win_case[w]),
                       (100 * (score - 16) + issue - 1) / issue));
      if (score > win_res_first[w] - win_last_beat[w])
        fail($sformatf("window %0d: SCORE_CYCLES %0d exceeds the %0d cycles from its last beat to its first result", w,
                       score, win_res_first[w] - win_last_beat[w]));
      if (score > fall_low_r[k] - rise_low_ar[k] + 12)
        fail($sformatf("window %0d: SCORE_CYCLES %0d exceeds the %0d cycles that STATUS.SCORING can have been high", w,
                       score, fall_low_r[k] - rise_low_ar[k]));
      if (score < fall_high_ar[k] - rise_high_r[k] - 12)
        fail($sformatf("window %0d: SCORE_CYCLES %0d is less than the %0d cycles that STATUS.SCORING was seen high", w,
                       score, fall_high_ar[k] - rise_high_r[k]));
      if (i + 1 < ids.size()) begin
        if (win_first_beat[ids[i + 1]] >= 0 && score > win_first_beat[ids[i + 1]] - win_last_beat[w])
          fail($sformatf("window %0d: SCORE_CYCLES %0d exceeds the %0d cycles until the next window's first beat", w,
                         score, win_first_beat[ids[i + 1]] - win_last_beat[w]));
      end
      note($sformatf("window %0d (%s): map %0d cycles for %0d of beats, scoring %0d cycles for %0d issue cycles, STATUS.SCORING seen for %0d to %0d",
                     w, case_name(win_case[w]), map, span, score, issue, fall_high_ar[k] - rise_high_r[k],
                     fall_low_r[k] - rise_low_ar[k]));
    end
  endtask

  // Make windows of a list of cases
  task automatic make_windows(input int cases[$], output int ids[$]);
    ids.delete();
    foreach (cases[i]) ids.push_back(new_window(cases[i], 1'b1));
  endtask

  // ------------------------------------------------------------------
  // Start-up
  // ------------------------------------------------------------------

  task automatic start_up();
    logic [31:0] value;
    logic [1:0] resp;

    // hold both resets with the clocks running
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    idle_pixels();
    idle_template();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    test_mode = 1'b0;
    test_se = 1'b0;
    test_si = '0;
    repeat (6) @(posedge clk);
    #(1.3);
    ctrl_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(2.1);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // read LANES from ID
    axi_read(ADDR_ID, value, resp);
    lanes = int'(value[7:0]);
    if (resp != OKAY || value[31:8] != 24'h54534D) fail($sformatf("ID read %08h, response %0d", value, resp));
    if (lanes != 2 && lanes != 4) fail($sformatf("ID gives %0d lanes; only 2 or 4 are allowed", lanes));
    note($sformatf("ID %08h, %0d lanes, period %.3f ns, ctrl_clk %.2f ns late", value, lanes, 2.0 * half_ns,
                   ctrl_skew_ns));
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Sustained windows, templates loading during scoring, STATUS polled throughout
  task automatic test_virus();
    int cases [$];
    int ids [$];
    int middle;
    int k;
    real start_ns;
    real end_ns;
    if (case_issue[VIRUS] != 4096 || case_issue[VIRUS_B] != 4096)
      note("the virus sets do not fall in distinct banks");
    $display("FIGURE lanes %0d", lanes);

    // four windows, sets alternating
    for (int i = 0; i < 4; i++) cases.push_back((i % 2 == 0) ? VIRUS : VIRUS_B);
    make_windows(cases, ids);
    poll_on = 1'b1;
    fork
      run_windows(ids);
      read_cycle_registers(ids);
    join
    poller_stop();
    check_cycle_registers(ids, 1'b1);

    // figures of the middle window
    middle = ids[2];
    k = win_rise[middle];
    if (k >= 0 && win_map_reg[middle] >= 0) begin
      start_ns = rise_ns[k] + 64.0 * period_ns;
      end_ns = fall_high_ns[k] - 64.0 * period_ns;
      if (end_ns <= start_ns) fail("the steady scoring window is empty");
      $display("FIGURE map_cycles %0d", win_map_reg[middle]);
      $display("FIGURE score_cycles %0d", win_score_reg[middle]);
      $display("FIGURE virus_start_ns %0d", int'(start_ns));
      $display("FIGURE virus_end_ns %0d", int'(end_ns));
    end
  endtask

  // Random windows and sets against the model
  task automatic test_random();
    int cases [$];
    int ids [$];
    cases.push_back(RAND0);
    cases.push_back(RAND0 + 4);
    cases.push_back(RAND0 + 7);
    make_windows(cases, ids);
    poll_on = 1'b1;
    fork
      run_windows(ids);
      read_cycle_registers(ids);
    join
    poller_stop();
    check_cycle_registers(ids, 1'b1);
  endtask

  // Sets with uneven banks
  task automatic test_dr1();
    int cases [$];
    int ids [$];
    cases.push_back(DR1_97);
    cases.push_back(DR1_RECT);
    cases.push_back(DR1_ONEORI);
    make_windows(cases, ids);
    poll_on = 1'b1;
    fork
      run_windows(ids);
      read_cycle_registers(ids);
    join
    poller_stop();
    check_cycle_registers(ids, 1'b1);
  endtask

  // Back-pressure on the result port and gaps on both input ports
  task automatic test_stall();
    int cases [$];
    int ids [$];
    cases.push_back(RAND0 + 1);
    cases.push_back(RAND0 + 3);
    cases.push_back(RAND0 + 5);
    make_windows(cases, ids);
    pix_gap_pct = 40;
    tpl_gap_pct = 50;
    res_stall_pct = 60;
    poll_on = 1'b1;
    fork
      run_windows(ids);
      read_cycle_registers(ids);
      begin : long_hold
        int start;
        logic [31:0] value;

        // hold a window's results while the next map fills
        wait_scoring_started(ids[1]);
        res_hold = 1'b1;
        wait (res_valid);
        start = cycle;
        note("holding res_ready low");
        wait (win_last_taken[ids[2]]);
        repeat (200) @(negedge clk);
        read_status(value);
        if (!value[RESULTS] || value[SCORING] || !value[MAP_FULL])
          fail($sformatf("STATUS %08h while results wait and the next map is full: expected RESULTS, MAP_FULL and no SCORING", value));
        while (cycle - start < 3000) @(negedge clk);
        if (win_res_started[ids[2]]) fail("the next window was scored before the results of the one before were taken");
        res_hold = 1'b0;
        note("res_ready released");
      end
    join
    poller_stop();
    check_cycle_registers(ids, 1'b1);
    pix_gap_pct = 0;
    tpl_gap_pct = 0;
    res_stall_pct = 0;
  endtask

  // Registers, responses and the handshakes of the control port
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] old;
    logic [1:0] resp;
    logic [1:0] read_resp;
    bit aborted;
    bit read_aborted;
    int write_edge;
    int ar_edge;
    int ar_cycle;
    int r_cycle;
    int same_edge;
    int sent;
    int w;
    logic [11:0] read_only [5];
    logic [11:0] unmapped [8];
    logic [31:0] read_only_value [5];

    note("reset values");
    read_expect(ADDR_ID, {24'h54534D, 8'(lanes)}, OKAY, "ID");
    read_expect(ADDR_COMMAND, 32'h0, OKAY, "COMMAND");
    read_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS after reset");
    read_expect(ADDR_MAG_THRESH, 32'h080, OKAY, "MAG_THRESH reset value");
    read_expect(ADDR_SCORE_THRESH, 32'h080, OKAY, "SCORE_THRESH reset value");
    read_expect(ADDR_BIST_FAIL, 32'h0, OKAY, "BIST_FAIL reset value");
    read_expect(ADDR_MAP_CYCLES, 32'h0, OKAY, "MAP_CYCLES reset value");
    read_expect(ADDR_SCORE_CYCLES, 32'h0, OKAY, "SCORE_CYCLES reset value");

    note("read-write registers");
    write_expect(ADDR_MAG_THRESH, 32'hFFFF_FFFF, 4'hF, OKAY, "MAG_THRESH");
    read_expect(ADDR_MAG_THRESH, 32'h7FF, OKAY, "MAG_THRESH all ones");
    write_expect(ADDR_MAG_THRESH, 32'h0, 4'hF, OKAY, "MAG_THRESH");
    read_expect(ADDR_MAG_THRESH, 32'h0, OKAY, "MAG_THRESH zero");
    write_expect(ADDR_MAG_THRESH, 32'hA5A5_A5A5, 4'hF, OKAY, "MAG_THRESH");
    read_expect(ADDR_MAG_THRESH, 32'h5A5, OKAY, "MAG_THRESH pattern");
    write_expect(ADDR_SCORE_THRESH, 32'hFFFF_FFFF, 4'hF, OKAY, "SCORE_THRESH");
    read_expect(ADDR_SCORE_THRESH, 32'h1FF, OKAY, "SCORE_THRESH all ones");
    write_expect(ADDR_SCORE_THRESH, 32'h5555_50AA, 4'hF, OKAY, "SCORE_THRESH");
    read_expect(ADDR_SCORE_THRESH, 32'h0AA, OKAY, "SCORE_THRESH pattern");

    note("byte strobes");
    write_expect(ADDR_MAG_THRESH, 32'h0, 4'hF, OKAY, "MAG_THRESH");
    write_expect(ADDR_MAG_THRESH, 32'h1234_5678, 4'b0001, OKAY, "MAG_THRESH byte 0");
    read_expect(ADDR_MAG_THRESH, 32'h078, OKAY, "MAG_THRESH after byte 0");
    write_expect(ADDR_MAG_THRESH, 32'h1234_5678, 4'b0010, OKAY, "MAG_THRESH byte 1");
    read_expect(ADDR_MAG_THRESH, 32'h678, OKAY, "MAG_THRESH after byte 1");
    write_expect(ADDR_MAG_THRESH, 32'hFFFF_FFFF, 4'b0000, OKAY, "MAG_THRESH no strobe");
    write_expect(ADDR_MAG_THRESH, 32'hFFFF_FFFF, 4'b1100, OKAY, "MAG_THRESH upper bytes");
    read_expect(ADDR_MAG_THRESH, 32'h678, OKAY, "MAG_THRESH after empty strobes");
    write_expect(ADDR_SCORE_THRESH, 32'h0, 4'hF, OKAY, "SCORE_THRESH");
    write_expect(ADDR_SCORE_THRESH, 32'hFFFF_FFFF, 4'b0010, OKAY, "SCORE_THRESH byte 1");
    read_expect(ADDR_SCORE_THRESH, 32'h100, OKAY, "SCORE_THRESH after byte 1");
    write_expect(ADDR_SCORE_THRESH, 32'h0000_00AB, 4'b0001, OKAY, "SCORE_THRESH byte 0");
    read_expect(ADDR_SCORE_THRESH, 32'h1AB, OKAY, "SCORE_THRESH after byte 0");

    note("address bits 1 and 0 are ignored");
    read_expect(12'h00D, 32'h678, OKAY, "MAG_THRESH at 0x00D");
    read_expect(12'h00F, 32'h678, OKAY, "MAG_THRESH at 0x00F");
    write_expect(12'h012, 32'h055, 4'hF, OKAY, "SCORE_THRESH at 0x012");
    read_expect(ADDR_SCORE_THRESH, 32'h055, OKAY, "SCORE_THRESH after a write to 0x012");

    note("writes to read-only registers");
    read_only[0] = ADDR_ID;
    read_only[1] = ADDR_STATUS;
    read_only[2] = ADDR_BIST_FAIL;
    read_only[3] = ADDR_MAP_CYCLES;
    read_only[4] = ADDR_SCORE_CYCLES;
    read_only_value[0] = {24'h54534D, 8'(lanes)};
    read_only_value[1] = 32'h0;
    read_only_value[2] = 32'h0;
    read_only_value[3] = 32'h0;
    read_only_value[4] = 32'h0;
    for (int i = 0; i < 5; i++) begin
      write_expect(read_only[i], 32'hFFFF_FFFF, 4'hF, SLVERR, $sformatf("write to read-only %03h", read_only[i]));
      read_expect(read_only[i], read_only_value[i], OKAY, $sformatf("read-only %03h after a write", read_only[i]));
    end

    note("unmapped addresses");
    unmapped[0] = 12'h020;
    unmapped[1] = 12'h024;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h40C;
    unmapped[5] = 12'h800;
    unmapped[6] = 12'h810;
    unmapped[7] = 12'hFFC;
    for (int i = 0; i < 8; i++) begin
      read_expect(unmapped[i], 32'h0, SLVERR, $sformatf("read of unmapped %03h", unmapped[i]));
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, $sformatf("write to unmapped %03h", unmapped[i]));
    end
    read_expect(ADDR_MAG_THRESH, 32'h678, OKAY, "MAG_THRESH after unmapped writes");
    read_expect(ADDR_SCORE_THRESH, 32'h055, OKAY, "SCORE_THRESH after unmapped writes");
    read_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS after unmapped writes");

    note("COMMAND");
    write_expect(ADDR_COMMAND, 32'h0, 4'hF, OKAY, "COMMAND zero");
    write_expect(ADDR_COMMAND, CLEAR_ERRORS, 4'hF, OKAY, "COMMAND CLEAR_ERRORS");
    read_expect(ADDR_COMMAND, 32'h0, OKAY, "COMMAND reads zero");
    read_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS after COMMAND writes");

    note("address before data, data before address, slow response ready");
    axi_w_lag = 3;
    write_expect(ADDR_MAG_THRESH, 32'h123, 4'hF, OKAY, "MAG_THRESH, data late");
    axi_w_lag = -3;
    write_expect(ADDR_SCORE_THRESH, 32'h045, 4'hF, OKAY, "SCORE_THRESH, address late");
    axi_w_lag = 0;
    axi_b_delay = 6;
    write_expect(ADDR_MAG_THRESH, 32'h321, 4'hF, OKAY, "MAG_THRESH, bready late");
    axi_b_delay = 0;
    axi_r_delay = 6;
    read_expect(ADDR_MAG_THRESH, 32'h321, OKAY, "MAG_THRESH, rready late");
    read_expect(ADDR_SCORE_THRESH, 32'h045, OKAY, "SCORE_THRESH, rready late");
    axi_r_delay = 0;

    note("a second write waits for the first response");
    second_transfer_waits();

    note("a read and a write of one register at the same edge");
    same_edge = 0;
    for (int i = 0; i < 6; i++) begin
      logic [11:0] addr;
      logic [31:0] fresh;
      addr = (i % 2 == 0) ? ADDR_MAG_THRESH : ADDR_SCORE_THRESH;
      axi_read(addr, old, resp);
      fresh = ~old & ((i % 2 == 0) ? 32'h7FF : 32'h1FF);
      fork
        begin
          repeat (i / 2) @(negedge ctrl_clk);
          axi_write_full(addr, fresh, 4'hF, 1'b1, resp, aborted, write_edge);
        end
        begin
          axi_read_full(addr, 1'b1, value, read_resp, read_aborted, ar_edge, ar_cycle, r_cycle);
        end
      join
      if (resp != OKAY || read_resp != OKAY) fail("same-edge read and write: error response");
      if (ar_edge <= write_edge && value != old)
        fail($sformatf("read taken at edge %0d, write at %0d: read %08h, expected the old %08h", ar_edge, write_edge,
                       value, old));
      if (ar_edge == write_edge) same_edge++;
      note($sformatf("read taken at edge %0d, write at %0d, read %08h (old %08h, new %08h)", ar_edge, write_edge, value,
                     old, fresh));
      read_expect(addr, fresh, OKAY, "register after the same-edge write");
    end
    if (same_edge == 0) note("the slave never took a read and a write at one edge");

    note("STATUS through a window");
    mag_shadow = 11'h7FF;
    score_shadow = 9'h1FF;
    write_thresholds(EDGE);
    send_template(EDGE, 0, 99, 0, -1, sent);
    repeat (4) @(negedge clk);
    expect_status(32'h0000_007F, 32'h0000_0020, "a set partly loaded");
    send_template(EDGE, 100, 511, -1, 511, sent);
    repeat (4) @(negedge clk);
    expect_status(32'h000F_FFFF, 32'h0000_0040, "a set loaded");
    w = new_window(EDGE, 1'b1);
    send_window_part(w, 0, 499);
    repeat (4) @(negedge clk);
    expect_status(32'h000F_F07F, 32'h0000_0042, "a window partly received");
    res_hold = 1'b1;
    send_window_part(w, 500, 1023);

    // wait for scoring, then for its end
    value = '0;
    for (int i = 0; i < 400 && !value[SCORING]; i++) read_status(value);
    if (!value[SCORING]) fail("STATUS.SCORING never rose");
    if ((value & 32'h000F_F17F) != 32'h0000_004C) fail($sformatf("STATUS %08h while scoring", value));
    for (int i = 0; i < 2000 && value[SCORING]; i++) read_status(value);
    repeat (100) @(negedge clk);
    expect_status(32'h0000_F17F, 32'h0000_0050, "results waiting");
    res_hold = 1'b0;
    wait_window_done(w, 2000);
    repeat (10) @(negedge clk);
    expect_status(32'h000F_F17F, 32'h0001_0040, "results taken");
    axi_read(ADDR_MAP_CYCLES, value, resp);
    if (value < (lanes == 2 ? 2047 : 1024) || value > 16'hFFFF) fail($sformatf("MAP_CYCLES %0d after a window", value));
    axi_read(ADDR_SCORE_CYCLES, value, resp);
    if (value < case_issue[EDGE]) fail($sformatf("SCORE_CYCLES %0d after a window", value));
  endtask

  // Hold bready and rready low and offer a second transfer of each kind
  task automatic second_transfer_waits();
    int loops;
    bit taken;

    // write channel
    while (write_busy || write_requests.size() > 0) @(negedge ctrl_clk);
    write_busy = 1'b1;
    @(negedge ctrl_clk);
    s_axi_awaddr = ADDR_MAG_THRESH;
    s_axi_wdata = 32'h111;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    loops = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit aw_hs;
      bit w_hs;
      aw_hs = s_axi_awvalid && s_axi_awready;
      w_hs = s_axi_wvalid && s_axi_wready;
      @(negedge ctrl_clk);
      if (aw_hs) s_axi_awvalid = 1'b0;
      if (w_hs) s_axi_wvalid = 1'b0;
      if (++loops > 50) begin
        fail("first write not taken");
        break;
      end
    end
    loops = 0;
    while (!s_axi_bvalid && loops < 50) begin
      @(negedge ctrl_clk);
      loops++;
    end
    if (!s_axi_bvalid) fail("no response to the first write");
    s_axi_awaddr = ADDR_SCORE_THRESH;
    s_axi_wdata = 32'h022;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    taken = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (s_axi_awready || s_axi_wready) taken = 1'b1;
      @(negedge ctrl_clk);
    end
    if (taken) fail("the second write was taken while the first response waited");
    if (!s_axi_bvalid || s_axi_bresp != OKAY) fail("the first write response did not wait");
    s_axi_bready = 1'b1;
    @(negedge ctrl_clk);
    s_axi_bready = 1'b0;
    loops = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit aw_hs;
      bit w_hs;
      aw_hs = s_axi_awvalid && s_axi_awready;
      w_hs = s_axi_wvalid && s_axi_wready;
      @(negedge ctrl_clk);
      if (aw_hs) s_axi_awvalid = 1'b0;
      if (w_hs) s_axi_wvalid = 1'b0;
      if (++loops > 50) begin
        fail("second write not taken");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        break;
      end
    end
    s_axi_bready = 1'b1;
    loops = 0;
    while (!(s_axi_bvalid && s_axi_bready) && loops < 50) begin
      @(negedge ctrl_clk);
      loops++;
    end
    if (s_axi_bresp != OKAY) fail("second write response is an error");
    @(negedge ctrl_clk);
    s_axi_bready = 1'b0;
    write_busy = 1'b0;

    // read channel
    while (read_busy || read_requests.size() > 0) @(negedge ctrl_clk);
    read_busy = 1'b1;
    @(negedge ctrl_clk);
    s_axi_araddr = ADDR_MAG_THRESH;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    loops = 0;
    while (s_axi_arvalid) begin
      bit ar_hs;
      ar_hs = s_axi_arready;
      @(negedge ctrl_clk);
      if (ar_hs) s_axi_arvalid = 1'b0;
      if (++loops > 50) begin
        fail("first read not taken");
        s_axi_arvalid = 1'b0;
      end
    end
    loops = 0;
    while (!s_axi_rvalid && loops < 50) begin
      @(negedge ctrl_clk);
      loops++;
    end
    if (!s_axi_rvalid || s_axi_rdata != 32'h111) fail($sformatf("first read: rvalid %0d data %08h, expected 111", s_axi_rvalid, s_axi_rdata));
    s_axi_araddr = ADDR_SCORE_THRESH;
    s_axi_arvalid = 1'b1;
    taken = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (s_axi_arready) taken = 1'b1;
      @(negedge ctrl_clk);
    end
    if (taken) fail("the second read was taken while the first response waited");
    if (!s_axi_rvalid || s_axi_rdata != 32'h111) fail("the first read response did not wait");
    s_axi_rready = 1'b1;
    @(negedge ctrl_clk);
    s_axi_rready = 1'b0;
    loops = 0;
    while (s_axi_arvalid) begin
      bit ar_hs;
      ar_hs = s_axi_arready;
      @(negedge ctrl_clk);
      if (ar_hs) s_axi_arvalid = 1'b0;
      if (++loops > 50) begin
        fail("second read not taken");
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_rready = 1'b1;
    loops = 0;
    while (!s_axi_rvalid && loops < 50) begin
      @(negedge ctrl_clk);
      loops++;
    end
    if (!s_axi_rvalid || s_axi_rdata != 32'h022) fail($sformatf("second read: data %08h, expected 022", s_axi_rdata));
    @(negedge ctrl_clk);
    s_axi_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  // Core reset alone at several points of the traffic
  task automatic test_reset_core();
    int w;
    int cut;
    int pixels_sent;
    int templates_sent;
    int sent;
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    int ar_edge;
    int ar_cycle;
    int r_cycle;
    poll_on = 1'b1;

    // map build, 1.0 ns after an edge
    note("core reset during the map build");
    write_thresholds(VIRUS);
    send_set(VIRUS);
    cut = new_window(VIRUS, 1'b0);
    fork
      send_window(cut);
      begin
        wait (win_beats[cut] >= 500);
        core_reset_assert(1.0);
        pix_stop = 1'b1;
        check_in_core_reset();
        write_thresholds(VIRUS_B);
        repeat (40) @(negedge clk);
      end
    join
    pix_stop = 1'b0;
    poller_stop();
    core_reset_release(2.0);
    w = new_window(VIRUS_B, 1'b1);
    fork
      begin
        axi_read_full(ADDR_STATUS, 1'b1, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
        if (resp != OKAY) fail("STATUS read in the first cycle after the core reset");
        poll_on = 1'b1;
      end
      send_window(w);
    join
    repeat (1500) @(negedge clk);
    expect_no_results(w, "no set after the core reset");
    expect_status(32'h0000_007F, 32'h0000_0004, "a full map waiting for a set after the core reset");
    send_set(VIRUS_B);
    wait_window_done(w, 20000);

    // scoring and a template load, 3.3 ns after an edge
    note("core reset during scoring and a template load");
    write_thresholds(DR1_97);
    send_set(DR1_97);
    cut = new_window(DR1_97, 1'b1);
    send_window(cut);
    wait_scoring_started(cut);
    fork
      send_template(EDGE, 0, 511, 0, 511, templates_sent);
      begin
        wait (tpl_taken >= 200 && win_last_taken[cut]);
        tpl_taken = 0;
        wait (tpl_taken >= 200);
        core_reset_assert(3.3);
        tpl_stop = 1'b1;
        check_in_core_reset();
        write_thresholds(EDGE);
        repeat (30) @(negedge clk);
      end
    join
    tpl_stop = 1'b0;
    poller_stop();
    core_reset_release(5.0);
    w = new_window(EDGE, 1'b1);
    win_set_ok[w] = 1'b0;
    fork
      begin
        axi_read_full(ADDR_MAG_THRESH, 1'b1, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
        if (resp != OKAY || value != 32'(case_mag[EDGE])) fail("MAG_THRESH read in the first cycle after the core reset");
        poll_on = 1'b1;
      end
      begin
        note($sformatf("offering the last %0d beats of the cut set", 512 - templates_sent));
        send_template(EDGE, templates_sent, 511, -1, 511, sent);
        send_set(EDGE);
        win_set_ok[w] = 1'b1;
      end
      send_window(w);
    join
    wait_window_done(w, 20000);
    expect_status(32'h0000_3000, 32'h0, "no framing error from the cut set");

    // map build and template load together, 6.0 ns after an edge
    note("core reset during a map build and a template load");
    write_thresholds(PLATEAU);
    cut = new_window(PLATEAU, 1'b0);
    tpl_gap_pct = 75;
    tpl_taken = 0;
    fork
      send_window(cut);
      send_template(PLATEAU, 0, 511, 0, 511, templates_sent);
      begin
        wait (win_beats[cut] >= 600 && tpl_taken >= 100);
        core_reset_assert(6.0);
        pix_stop = 1'b1;
        tpl_stop = 1'b1;
        check_in_core_reset();
        repeat (25) @(negedge clk);
      end
    join
    pixels_sent = win_beats[cut];
    pix_stop = 1'b0;
    tpl_stop = 1'b0;
    tpl_gap_pct = 0;
    poller_stop();
    core_reset_release(1.0);
    w = new_window(PLATEAU, 1'b1);
    win_set_ok[w] = 1'b0;
    fork
      begin
        axi_read_full(ADDR_STATUS, 1'b1, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
        if (resp != OKAY) fail("STATUS read in the first cycle after the core reset");
        poll_on = 1'b1;
      end
      begin
        note($sformatf("offering the last %0d beats of the cut window", 1024 - pixels_sent));
        send_pixels(PLATEAU, pixels_sent, 1023, -1, 1023, sent);
        send_window(w);
      end
      begin
        note($sformatf("offering the last %0d beats of the cut set", 512 - templates_sent));
        send_template(PLATEAU, templates_sent, 511, -1, 511, sent);
        send_set(PLATEAU);
        win_set_ok[w] = 1'b1;
      end
    join
    wait_window_done(w, 20000);
    expect_status(32'h0000_3000, 32'h0, "no framing error from the cut streams");

    // result words waiting, 1.0 ns after an edge
    note("core reset while result words wait");
    res_hold = 1'b1;
    cut = new_window(PLATEAU, 1'b1);
    send_window(cut);
    wait (res_valid);
    repeat (20) @(negedge clk);
    core_reset_assert(1.0);
    check_in_core_reset();
    write_thresholds(NOPEAK);
    repeat (10) @(negedge clk);
    poller_stop();
    core_reset_release(3.3);
    poll_on = 1'b1;
    res_hold = 1'b0;
    repeat (300) @(negedge clk);
    w = new_window(NOPEAK, 1'b1);
    win_set_ok[w] = 1'b0;
    fork
      begin
        send_set(NOPEAK);
        win_set_ok[w] = 1'b1;
      end
      send_window(w);
    join
    wait_window_done(w, 20000);
    poller_stop();
  endtask

  // Control reset alone while the core works
  task automatic test_reset_ctrl();
    int w;
    int pixels_before;
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    int ar_edge;
    int ar_cycle;
    int r_cycle;
    int write_edge;
    poll_on = 1'b1;

    // map build, with a write response waiting
    note("control reset during a map build, a write response waiting");
    write_thresholds(RAND0 + 6);
    send_set(RAND0 + 6);
    w = new_window(RAND0 + 6, 1'b1);
    fork
      send_window(w);
      begin
        wait (win_beats[w] >= 300);
        poller_stop();
        axi_b_delay = 1000;
        fork
          axi_write_full(ADDR_SCORE_THRESH, 32'(case_score[RAND0 + 6]), 4'hF, 1'b0, resp, aborted, write_edge);
        join_none
        wait (s_axi_bvalid);
        pixels_before = pix_taken;
        ctrl_reset_pulse(1.0, 10, 9.0);
        if (pix_taken == pixels_before) fail("no pixel beat was taken during the control reset");
        axi_b_delay = 0;
        axi_read_full(ADDR_MAG_THRESH, 1'b1, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
        if (resp != OKAY || value != 32'h080) fail($sformatf("MAG_THRESH in the first cycle after the control reset: %08h", value));
        read_expect(ADDR_SCORE_THRESH, 32'h080, OKAY, "SCORE_THRESH after the control reset");
        read_expect(ADDR_ID, {24'h54534D, 8'(lanes)}, OKAY, "ID after the control reset");
        write_thresholds(RAND0 + 6);
        poll_on = 1'b1;
      end
    join
    wait_window_done(w, 20000);

    // scoring, with a read response waiting
    note("control reset during scoring, a read response waiting");
    write_thresholds(PLATEAU);
    send_set(PLATEAU);
    w = new_window(PLATEAU, 1'b1);
    send_window(w);
    wait_scoring_started(w);
    repeat (500) @(negedge clk);
    poller_stop();
    axi_r_delay = 1000;
    fork
      axi_read_full(ADDR_STATUS, 1'b0, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
    join_none
    wait (s_axi_rvalid);
    ctrl_reset_pulse(5.5, 8, 12.0);
    axi_r_delay = 0;
    axi_read_full(ADDR_SCORE_THRESH, 1'b1, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
    if (resp != OKAY || value != 32'h080) fail($sformatf("SCORE_THRESH in the first cycle after the control reset: %08h", value));
    read_expect(ADDR_MAG_THRESH, 32'h080, OKAY, "MAG_THRESH after the control reset");
    read_expect(ADDR_COMMAND, 32'h0, OKAY, "COMMAND after the control reset");
    expect_status(32'h0000_000F, 32'h0000_000C, "the core still scoring after the control reset");
    poll_on = 1'b1;
    wait_window_done(w, 20000);

    // memory BIST across a control reset
    note("control reset during a BIST run");
    poller_stop();
    write_expect(ADDR_COMMAND, BIST_START, 4'hF, OKAY, "BIST_START while idle");
    repeat (1500) @(negedge clk);
    expect_status(32'h0000_0100, 32'h0000_0100, "BIST running");
    ctrl_reset_pulse(11.0, 10, 0.7);
    value = 32'h100;
    for (int i = 0; i < 2000 && value[BIST_BUSY]; i++) read_status(value);
    if (value[BIST_BUSY] || !value[BIST_DONE] || value[BIST_FAILED] || value[SET_READY])
      fail($sformatf("STATUS %08h after a BIST run across a control reset", value));
    read_expect(ADDR_BIST_FAIL, 32'h0, OKAY, "BIST_FAIL after the run");
    write_thresholds(VIRUS);
    send_set(VIRUS);
    w = new_window(VIRUS, 1'b1);
    poll_on = 1'b1;
    send_window(w);
    wait_window_done(w, 20000);
    poller_stop();
  endtask

  // Wait for the end of a BIST run from STATUS
  task automatic wait_bist_done(output logic [31:0] value);
    value = 32'h100;
    for (int i = 0; i < 3000 && value[BIST_BUSY]; i++) begin
      logic [1:0] resp;
      bit aborted;
      int ar_edge;
      int ar_cycle;
      int r_cycle;
      axi_read_full(ADDR_STATUS, 1'b0, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
      if (value[BIST_BUSY]) bist_busy_ar = ar_cycle;
    end
    if (value[BIST_BUSY]) fail("BIST never finished");
  endtask

  // Read STATUS at the last control edge before the ports reopen, timed by the latency of a read just before
  // A run that reports BIST_DONE there must also have cleared BIST_BUSY.
  task automatic check_bist_end(input int reopen_cycle);
    logic [31:0] value;
    int latency;
    int target;

    // measure the read latency
    read_status(value);
    latency = rvalid_cycle - arvalid_cycle;

    // pick the last read data edge before the reopening
    target = reopen_cycle - 1;
    if ((target - rvalid_cycle) % 2 != 0) target--;
    if (cycle >= target - latency - 1) begin
      note($sformatf("too late for a STATUS read at cycle %0d", target));
      return;
    end

    // offer the read so that its data comes at that edge
    while (cycle < target - latency - 1) @(negedge clk);
    read_status(value);
    if (rvalid_cycle != target) note($sformatf("the STATUS read for cycle %0d came at %0d", target, rvalid_cycle));
    note($sformatf("STATUS %08h at cycle %0d, %0d cycles before the ports reopen", value, rvalid_cycle,
                   reopen_cycle - rvalid_cycle));
  endtask

  // Memory BIST and its start decision
  task automatic test_mbist();
    int attempt_case [6];
    int w;
    int request_cycle;
    int answer_cycle;
    int first_beat_cycle;
    int length;
    int bist_length;
    int sent;
    int accepted;
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    int write_edge;

    attempt_case[0] = VIRUS;
    attempt_case[1] = PLATEAU;
    attempt_case[2] = VIRUS_B;
    attempt_case[3] = NOPEAK;
    attempt_case[4] = EDGE;
    attempt_case[5] = DR1_97;

    // BIST while idle, a set loaded
    note("BIST while idle");
    write_thresholds(VIRUS);
    send_set(VIRUS);
    expect_status(32'h0000_0F7F, 32'h0000_0040, "a set loaded before BIST");
    request_cycle = cycle;
    axi_write_full(ADDR_COMMAND, BIST_START, 4'hF, 1'b0, resp, aborted, write_edge);
    answer_cycle = cycle;
    if (resp != OKAY) fail($sformatf("BIST_START while idle: response %0d", resp));
    bist_reopen_cycle = -1;
    bist_close_cycle = tpl_high_cycle + 1;
    bist_watch = 1'b1;
    bist_busy_ar = -1;
    write_thresholds(VIRUS_B);
    w = new_window(VIRUS_B, 1'b1);
    fork
      send_window(w);
      begin
        repeat (200) @(negedge clk);
        write_expect(ADDR_COMMAND, BIST_START, 4'hF, SLVERR, "a second BIST_START during BIST");
        wait_bist_done(value);
        if (!value[BIST_DONE] || value[BIST_FAILED] || value[SET_READY])
          fail($sformatf("STATUS %08h after BIST: expected BIST_DONE, no BIST_FAIL and no set", value));
        read_expect(ADDR_BIST_FAIL, 32'h0, OKAY, "BIST_FAIL");
      end
    join
    bist_watch = 1'b0;
    length = bist_reopen_cycle - request_cycle;
    note($sformatf("BIST answered after %0d cycles, ports closed for %0d cycles", answer_cycle - request_cycle, length));
    if (bist_reopen_cycle < bist_busy_ar) fail("a port opened while STATUS.BIST_BUSY was still set");
    if (win_first_beat[w] < bist_reopen_cycle) fail("a pixel beat was taken during BIST");
    if (length < 5120 || length > 6000) fail($sformatf("BIST took %0d cycles; March C- twice needs 5120 and about 5200 are expected", length));
    note($sformatf("BIST kept the template port closed for %0d cycles", bist_reopen_cycle - bist_close_cycle));
    if (bist_reopen_cycle - bist_close_cycle != BIST_CLOSED_CYCLES)
      fail($sformatf("BIST kept the template port closed for %0d cycles, expected exactly %0d", bist_reopen_cycle - bist_close_cycle,
                     BIST_CLOSED_CYCLES));
    bist_length = bist_reopen_cycle - answer_cycle;

    // the window waits for a set
    repeat (1500) @(negedge clk);
    expect_no_results(w, "no set after BIST");
    expect_status(32'h0000_007F, 32'h0000_0004, "a full map waiting for a set after BIST");
    write_expect(ADDR_COMMAND, BIST_START, 4'hF, SLVERR, "BIST_START with a full map waiting");
    expect_status(32'h0000_017F, 32'h0000_0004, "the map still waiting after a refused BIST start");
    send_set(VIRUS_B);
    wait_window_done(w, 20000);

    // refused during a map build, during scoring and with results waiting
    note("BIST start during a map build, during scoring and with results waiting");
    write_thresholds(DR1_97);
    send_set(DR1_97);
    w = new_window(DR1_97, 1'b1);
    send_window_part(w, 0, 499);
    write_expect(ADDR_COMMAND, BIST_START, 4'hF, SLVERR, "BIST_START during a map build");
    expect_status(32'h0000_0106, 32'h0000_0002, "the map build goes on after a refused BIST start");
    res_hold = 1'b1;
    send_window_part(w, 500, 1023);
    value = '0;
    for (int i = 0; i < 400 && !value[SCORING]; i++) read_status(value);
    write_expect(ADDR_COMMAND, BIST_START, 4'hF, SLVERR, "BIST_START during scoring");
    expect_status(32'h0000_010C, 32'h0000_000C, "scoring goes on after a refused BIST start");
    wait (res_valid);
    repeat (20) @(negedge clk);
    write_expect(ADDR_COMMAND, BIST_START, 4'hF, SLVERR, "BIST_START with result words waiting");
    expect_status(32'h0000_0118, 32'h0000_0010, "the results still waiting after a refused BIST start");
    res_hold = 1'b0;
    wait_window_done(w, 20000);

    // refused during a template load
    note("BIST start during a template load");
    write_thresholds(EDGE);
    tpl_gap_pct = 50;
    tpl_taken = 0;
    fork
      send_set(EDGE);
      begin
        wait (tpl_taken >= 100);
        write_expect(ADDR_COMMAND, BIST_START, 4'hF, SLVERR, "BIST_START during a template load");
        expect_status(32'h0000_0120, 32'h0000_0020, "the load goes on after a refused BIST start");
      end
    join
    tpl_gap_pct = 0;
    w = new_window(EDGE, 1'b1);
    send_window(w);
    wait_window_done(w, 20000);

    // start together with the first template beat, later each time until a start is accepted
    // Reset the core first, so that the accepted run is the first since the reset.
    core_reset_assert(1.5);
    repeat (6) @(negedge clk);
    core_reset_release(2.5);
    repeat (6) @(negedge clk);
    accepted = 0;
    for (int d = 0; d < 16 && accepted == 0; d++) begin
      int c;
      c = attempt_case[d % 6];
      note($sformatf("BIST start with the first template beat %0d cycles after the request", d));
      write_thresholds(c);
      first_beat_cycle = -1;
      bist_reopen_cycle = -1;
      fork
        begin
          axi_write_full(ADDR_COMMAND, BIST_START, 4'hF, 1'b0, resp, aborted, write_edge);
          answer_cycle = cycle;
          if (resp == OKAY) begin
            bist_watch = 1'b1;
            check_bist_end(answer_cycle + bist_length);
            wait_bist_done(value);
          end
        end
        begin
          @(negedge ctrl_clk);
          repeat (d) @(negedge clk);
          send_template(c, 0, 511, 0, 511, sent);
          first_beat_cycle = tpl_first_cycle;
        end
      join
      bist_watch = 1'b0;
      if (resp == OKAY) begin
        accepted++;
        note($sformatf("accepted; the first template beat was taken %0d cycles after the answer", first_beat_cycle - answer_cycle));
        if (first_beat_cycle < bist_reopen_cycle || first_beat_cycle < answer_cycle)
          fail("BIST was accepted although a template beat was taken before it ended");
      end else if (resp == SLVERR) begin
        note($sformatf("refused; the first template beat was taken %0d cycles before the answer", answer_cycle - first_beat_cycle));
      end else begin
        fail($sformatf("BIST_START response %0d", resp));
      end
      expect_status(32'h0000_3160, 32'h0000_0040, "the set loaded after the BIST start");
      if (resp == OKAY) begin
        w = new_window(c, 1'b1);
        send_window(w);
        wait_window_done(w, 20000);
      end
    end
    if (accepted == 0) fail("no BIST start was accepted, even with the template beat 15 cycles late");

    // a core reset stops a BIST run and clears its flags
    note("core reset during a BIST run");
    write_expect(ADDR_COMMAND, BIST_START, 4'hF, OKAY, "BIST_START while idle");
    repeat (1000) @(negedge clk);
    expect_status(32'h0000_0100, 32'h0000_0100, "BIST running");
    core_reset_assert(2.5);
    repeat (20) @(negedge clk);
    core_reset_release(4.5);
    repeat (10) @(negedge clk);
    expect_status(32'h0000_077F, 32'h0, "STATUS after a core reset during BIST");
    read_expect(ADDR_BIST_FAIL, 32'h0, OKAY, "BIST_FAIL after the core reset");
    if (!pix_ready || !tpl_ready) fail("the ports stay closed after a core reset during BIST");
    write_thresholds(VIRUS);
    w = new_window(VIRUS, 1'b1);
    win_set_ok[w] = 1'b0;
    fork
      begin
        send_set(VIRUS);
        win_set_ok[w] = 1'b1;
      end
      send_window(w);
    join
    wait_window_done(w, 20000);
  endtask

  // Score seventeen windows back to back, so that the window field wraps from 15 to 0
  // The scheduling sets each put another bank at nine points, and all of them must reach the busiest-bank count.
  task automatic test_windows();
    int cases [$];
    int ids [$];
    cases = {SPREAD0, SCHED0, SPREAD0 + 1, SCHED0 + 1, SPREAD0 + 2, SCHED0 + 2, VIRUS, SCHED0 + 3, VIRUS_B, SCHED0 + 4,
             DR1_97, SCHED0 + 5, VIRUS, SCHED0 + 6, VIRUS_B, SCHED0 + 7, SPREAD0 + 1};
    make_windows(cases, ids);
    fork
      run_windows(ids);
      foreach (ids[i]) begin
        logic [31:0] value;
        logic [1:0] resp;
        int issue;

        // read SCORE_CYCLES before the next window is scored
        while (!win_done[ids[i]]) @(window_finished);
        axi_read(ADDR_SCORE_CYCLES, value, resp);
        issue = case_issue[win_case[ids[i]]];
        if (resp != OKAY || value < issue || value > issue + 16)
          fail($sformatf("window %0d (%s): SCORE_CYCLES %0d, expected %0d issue cycles plus at most 16", ids[i],
                         case_name(win_case[ids[i]]), value, issue));
      end
    join
    if (tag_count != 17) fail($sformatf("%0d windows scored instead of 17", tag_count));
    else note("the window field wrapped from 15 to 0");
  endtask

  // Framing errors on both ports
  task automatic test_framing();
    int w;
    int sent;
    write_thresholds(VIRUS_B);
    send_set(VIRUS_B);

    note("pixel beats before any first");
    send_pixels(RAND0 + 7, 0, 99, -1, -1, sent);
    w = new_window(VIRUS_B, 1'b1);
    send_window(w);
    wait_window_done(w, 20000);
    expect_status(32'h0000_3000, 32'h0, "beats before a first");

    note("early pix_last");
    send_pixels(RAND0 + 7, 0, 499, 0, 499, sent);
    repeat (8) @(negedge clk);
    expect_status(32'h0000_3006, 32'h0000_1000, "early pix_last");
    write_expect(ADDR_COMMAND, CLEAR_ERRORS, 4'hF, OKAY, "CLEAR_ERRORS");
    expect_status(32'h0000_3000, 32'h0, "after CLEAR_ERRORS");

    note("missing pix_last");
    send_pixels(RAND0 + 7, 0, 1023, 0, -1, sent);
    send_pixels(RAND0 + 7, 0, 19, -1, -1, sent);
    repeat (8) @(negedge clk);
    expect_status(32'h0000_3006, 32'h0000_1000, "missing pix_last");
    write_expect(ADDR_COMMAND, CLEAR_ERRORS, 4'hF, OKAY, "CLEAR_ERRORS");
    expect_status(32'h0000_3000, 32'h0, "after CLEAR_ERRORS");

    note("a new pix_first in mid-window");
    send_pixels(RAND0 + 7, 0, 299, 0, -1, sent);
    w = new_window(VIRUS_B, 1'b1);
    send_window(w);
    wait_window_done(w, 20000);
    expect_status(32'h0000_3000, 32'h0, "a window restarted by pix_first");

    note("template beats before any first");
    send_template(RAND0 + 7, 0, 49, -1, -1, sent);
    repeat (8) @(negedge clk);
    expect_status(32'h0000_3060, 32'h0000_0040, "template beats before a first");

    note("early tpl_last");
    send_template(RAND0 + 7, 0, 199, 0, 199, sent);
    repeat (8) @(negedge clk);
    expect_status(32'h0000_3060, 32'h0000_2040, "early tpl_last");
    write_expect(ADDR_COMMAND, CLEAR_ERRORS, 4'hF, OKAY, "CLEAR_ERRORS");

    note("missing tpl_last");
    send_template(RAND0 + 7, 0, 511, 0, -1, sent);
    send_template(RAND0 + 7, 0, 19, -1, -1, sent);
    repeat (8) @(negedge clk);
    expect_status(32'h0000_3060, 32'h0000_2040, "missing tpl_last");
    write_expect(ADDR_COMMAND, CLEAR_ERRORS, 4'hF, OKAY, "CLEAR_ERRORS");
    expect_status(32'h0000_3000, 32'h0, "after CLEAR_ERRORS");

    note("the set before the broken loads is still used");
    w = new_window(VIRUS_B, 1'b1);
    send_window(w);
    wait_window_done(w, 20000);

    note("a waiting set replaced by a newer one, started again by tpl_first in mid-set");
    send_set(EDGE);
    send_template(RAND0 + 7, 0, 99, 0, -1, sent);
    send_set(NOPEAK);
    repeat (8) @(negedge clk);
    expect_status(32'h0000_3060, 32'h0000_0040, "a set restarted by tpl_first");
    write_thresholds(NOPEAK);
    w = new_window(NOPEAK, 1'b1);
    send_window(w);
    wait_window_done(w, 20000);
  endtask

  // Check the outputs that a core reset closes
  task automatic expect_core_closed(input string what);
    if (pix_ready || tpl_ready || res_valid)
      fail($sformatf("%s: pix_ready %0d, tpl_ready %0d, res_valid %0d, expected all low", what, pix_ready, tpl_ready,
                     res_valid));
  endtask

  // Check the AXI outputs that a control reset closes
  task automatic expect_axi_closed(input string what);
    if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
      fail($sformatf("%s: awready %0d wready %0d bvalid %0d arready %0d rvalid %0d, expected all low", what,
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
  endtask

  // Resets in test mode, each alone and then both
  // With the synchronizers bypassed, a reset pin drives its domain's asynchronous resets, so every effect is checked
  // before the next edge of that domain's clock. No delay figure is given for test mode, nor when test_mode may change,
  // so the run changes test_mode only with both resets released and the clocks running.
  task automatic test_mode_resets();
    int sent;
    int fall_cycle;
    int fall_ctrl_cycle;
    int pixels_before;
    int templates_before;
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    int ar_edge;
    int ar_cycle;
    int r_cycle;
    int write_edge;

    // move the thresholds off their reset values
    write_expect(ADDR_MAG_THRESH, 32'h1A5, 4'hF, OKAY, "MAG_THRESH");
    write_expect(ADDR_SCORE_THRESH, 32'h0C3, 4'hF, OKAY, "SCORE_THRESH");
    mag_shadow = 11'h1A5;
    score_shadow = 9'h0C3;

    // enter test mode
    @(negedge clk);
    test_mode = 1'b1;
    note("test_mode set, test_se low");
    repeat (4) @(negedge ctrl_clk);
    expect_status(32'h0000_377F, 32'h0, "STATUS after test_mode rose");

    // start a window and a set so that the core holds state
    fork
      send_pixels(RAND0, 0, 63, 0, -1, sent);
      send_template(RAND0, 0, 63, 0, -1, sent);
    join
    expect_status(32'h0000_377F, 32'h0000_0022, "a window and a set partly taken in test mode");

    // core reset alone, with a write response held
    note("rst_n alone in test mode, a write response waiting");
    axi_b_delay = 20;
    fork
      write_expect(ADDR_SCORE_THRESH, 32'h0D7, 4'hF, OKAY, "SCORE_THRESH, its response held across the core reset");
      begin
        wait (s_axi_bvalid);
        axi_b_delay = 0;
        score_shadow = 9'h0D7;
        core_reset_assert(1.5);
        fall_cycle = cycle;
        if (!tpl_ready) fail("tpl_ready is low ahead of the core reset, so its fall cannot be seen");
        @(negedge clk);
        if (cycle != fall_cycle) fail("the check after rst_n fell came after a clk edge");
        expect_core_closed("before the first clk edge after rst_n fell in test mode");
        @(negedge ctrl_clk);
        if (!s_axi_bvalid) fail("the held write response was dropped by the core reset");
        check_in_core_reset();
        expect_status(32'h0000_377F, 32'h0000_0001, "STATUS during the core reset in test mode");
        repeat (8) @(negedge clk);
      end
    join

    // release, then a window, a set and a read in the first cycle
    core_reset_release(3.0);
    fork
      begin
        axi_read_full(ADDR_STATUS, 1'b1, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
        if (resp != OKAY) fail("STATUS read in the first cycle after the core reset in test mode");
      end
      send_pixels(RAND0, 0, 63, 0, -1, sent);
      send_template(RAND0, 0, 63, 0, -1, sent);
    join
    expect_status(32'h0000_377F, 32'h0000_0022, "a window and a set started in the first cycle after the core reset");
    read_expect(ADDR_MAG_THRESH, 32'h1A5, OKAY, "MAG_THRESH after the core reset in test mode");
    read_expect(ADDR_SCORE_THRESH, 32'h0D7, OKAY, "SCORE_THRESH after the core reset in test mode");

    // control reset alone, with a read response held and both streams running
    note("ctrl_rst_n alone in test mode, a read response waiting");
    axi_r_delay = 1000;
    fork
      axi_read_full(ADDR_MAG_THRESH, 1'b0, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
      send_pixels(RAND0, 64, 159, -1, -1, sent);
      send_template(RAND0, 64, 159, -1, -1, sent);
      begin
        wait (s_axi_rvalid);
        axi_r_delay = 0;
        @(posedge ctrl_clk);
        #(2.0);
        ctrl_rst_n = 1'b0;
        mag_shadow = 11'h080;
        score_shadow = 9'h080;
        fall_ctrl_cycle = ctrl_cycle;
        pixels_before = pix_taken;
        templates_before = tpl_taken;
        note("ctrl_rst_n asserted 2.0 ns after a ctrl_clk edge");
        @(negedge ctrl_clk);
        if (ctrl_cycle != fall_ctrl_cycle) fail("the check after ctrl_rst_n fell came after a ctrl_clk edge");
        expect_axi_closed("before the first ctrl_clk edge after ctrl_rst_n fell in test mode");
        repeat (10) @(posedge ctrl_clk);
        #(9.0);
        ctrl_rst_n = 1'b1;
        note("ctrl_rst_n released 9.0 ns after a ctrl_clk edge");
        if (pix_taken == pixels_before || tpl_taken == templates_before)
          fail($sformatf("the core took %0d pixel and %0d template beats during the control reset", pix_taken - pixels_before,
                         tpl_taken - templates_before));
        axi_read_full(ADDR_MAG_THRESH, 1'b1, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
        if (resp != OKAY || value != 32'h080)
          fail($sformatf("MAG_THRESH in the first cycle after the control reset in test mode: %08h, response %0d", value,
                         resp));
      end
    join
    read_expect(ADDR_SCORE_THRESH, 32'h080, OKAY, "SCORE_THRESH after the control reset in test mode");
    expect_status(32'h0000_377F, 32'h0000_0022, "the window and the set kept through the control reset");

    // both resets at once, with a write response held
    note("rst_n and ctrl_rst_n together in test mode, a write response waiting");
    write_expect(ADDR_SCORE_THRESH, 32'h1E1, 4'hF, OKAY, "SCORE_THRESH");
    score_shadow = 9'h1E1;
    axi_b_delay = 1000;
    fork
      axi_write_full(ADDR_MAG_THRESH, 32'h3C3, 4'hF, 1'b0, resp, aborted, write_edge);
      begin
        wait (s_axi_bvalid);
        axi_b_delay = 0;
        @(posedge ctrl_clk);
        #(2.0);
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        mag_shadow = 11'h080;
        score_shadow = 9'h080;
        fall_cycle = cycle;
        fall_ctrl_cycle = ctrl_cycle;
        note("rst_n and ctrl_rst_n asserted 2.0 ns after a ctrl_clk edge");
        @(negedge clk);
        if (cycle != fall_cycle) fail("the check after rst_n fell came after a clk edge");
        expect_core_closed("before the first clk edge after both resets fell in test mode");
        @(negedge ctrl_clk);
        if (ctrl_cycle != fall_ctrl_cycle) fail("the check after ctrl_rst_n fell came after a ctrl_clk edge");
        expect_axi_closed("before the first ctrl_clk edge after both resets fell in test mode");
        repeat (10) @(posedge ctrl_clk);
        #(5.0);
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        note("rst_n and ctrl_rst_n released 5.0 ns after a ctrl_clk edge");
      end
    join
    axi_read_full(ADDR_STATUS, 1'b1, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
    if (resp != OKAY) fail("STATUS read in the first cycle after both resets in test mode");
    repeat (4) @(negedge ctrl_clk);
    expect_status(32'h000F_377F, 32'h0, "STATUS after both resets in test mode");
    read_expect(ADDR_MAG_THRESH, 32'h080, OKAY, "MAG_THRESH after both resets in test mode");
    read_expect(ADDR_SCORE_THRESH, 32'h080, OKAY, "SCORE_THRESH after both resets in test mode");

    // leave test mode
    repeat (4) @(negedge ctrl_clk);
    @(negedge clk);
    test_mode = 1'b0;
    note("test_mode cleared");
    repeat (4) @(negedge ctrl_clk);

    // check that a core reset goes through its synchronizer again
    note("rst_n with test_mode low");
    core_reset_assert(1.5);
    fall_cycle = cycle;
    if (!tpl_ready) fail("tpl_ready is low ahead of the core reset, so its timing cannot be seen");
    @(negedge clk);
    if (cycle != fall_cycle) fail("the check after rst_n fell came after a clk edge");
    if (!tpl_ready) fail("tpl_ready fell before a clk edge with test_mode low");
    check_in_core_reset();
    core_reset_release(2.0);

    // load a whole set
    note("normal operation after test mode");
    write_thresholds(NOPEAK);
    send_set(NOPEAK);
    repeat (8) @(negedge clk);
    expect_status(32'h000F_377F, 32'h0000_0040, "a set loaded after test mode");
    read_expect(ADDR_MAG_THRESH, 32'(case_mag[NOPEAK]), OKAY, "MAG_THRESH after test mode");
  endtask

  // Wait for a window's results, giving up early once the block has sent a last word that did not complete it
  task automatic wait_window_or_last(input int w, input int limit);
    int start;
    int seen;
    start = cycle;
    seen = last_words;
    while (!win_done[w] && cycle - start <= limit && !(win_res_started[w] && last_words > seen)) @(negedge clk);
    if (win_done[w]) return;
    if (win_res_started[w]) begin
      fail($sformatf("window %0d (%s): the block ended the window after %0d words, expected %0d", w,
                     case_name(win_case[w]), win_words[w], case_words[win_case[w]]));
    end else begin
      fail($sformatf("window %0d (%s): no result word within %0d cycles", w, case_name(win_case[w]),
                     limit));
    end

    // drop the window so that later words are matched to later windows
    if (expected_queue.size() > 0 && expected_queue[0] == w) void'(expected_queue.pop_front());
  endtask

  // Wait until STATUS shows scoring
  task automatic wait_status_scoring(input string what);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 2000 && !value[SCORING]; i++) read_status(value);
    if (!value[SCORING]) fail($sformatf("%s: STATUS.SCORING never rose", what));
  endtask

  // Offer a load that never completes: length beats, then an early tpl_last on the last of them or a pause
  task automatic broken_load(input int c, input int length, input bit pause, output int sent);
    if (pause) begin
      note($sformatf("broken load: %0d beats of %s, then a pause", length, case_name(c)));
      send_template(c, 0, length - 1, 0, -1, sent);
    end else begin
      note($sformatf("broken load: %0d beats of %s, tpl_last on beat %0d", length, case_name(c), length - 1));
      send_template(c, 0, length - 1, 0, length - 1, sent);
    end
    if (sent != length) fail($sformatf("broken load: %0d of %0d beats taken", sent, length));
  endtask

  // Load a whole set, then break a second load after a delay, with SET_READY read throughout
  // Reads taken within eight cycles of the last beat may still show the state from before it.
  bit broken_done;

  task automatic set_then_broken_load(input int c, input int broken, input int delay, input int length, input bit pause);
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    int ar_edge;
    int ar_cycle;
    int r_cycle;
    int complete_cycle;
    int reads;
    int sent;
    send_set(c);
    complete_cycle = tpl_last_cycle;
    broken_done = 1'b0;
    fork
      begin
        repeat (delay) @(negedge clk);
        note($sformatf("second load offered %0d cycles after the set's last beat", cycle - complete_cycle));
        broken_load(broken, length, pause, sent);
        repeat (8) @(negedge clk);
        broken_done = 1'b1;
      end
      begin
        reads = 0;
        while (!broken_done) begin
          axi_read_full(ADDR_STATUS, 1'b0, value, resp, aborted, ar_edge, ar_cycle, r_cycle);
          if (ar_cycle >= complete_cycle + 8) begin
            reads++;
            if (!value[SET_READY])
              fail($sformatf("STATUS %08h %0d cycles after set %s completed: SET_READY is clear", value,
                             ar_cycle - complete_cycle, case_name(c)));
          end
        end
        if (reads == 0) fail("no STATUS read fell during the broken load");
      end
    join
    read_status(value);
    if (!value[SET_READY] || value[TPL_LOADING] != pause)
      fail($sformatf("STATUS %08h after the broken load: expected SET_READY and TPL_LOADING %0d", value, pause));
    note($sformatf("%0d STATUS reads checked during the broken load, TPL_ERROR %0d", reads, value[TPL_ERROR]));
  endtask

  // Reset the core between cases
  task automatic fresh_core();
    core_reset_assert(1.5);
    repeat (6) @(negedge clk);
    core_reset_release(2.5);
    repeat (8) @(negedge clk);
  endtask

  // Count one edge from the last result word of a window to the scoring start that it frees, as the result unit
  // and the sequencer give it. The interface guide leaves this latency open, so the offsets run two cycles either side.
  localparam int START_AFTER_WORD = 1;

  // Take every result word of a window but the last, then hold the result port
  task automatic take_all_but_last(input int w);
    @(posedge clk);
    while (win_words[w] < case_words[win_case[w]] - 1) begin
      res_hold = 1'b0;
      @(posedge clk);
    end
    res_hold = 1'b1;
  endtask

  // Take the last result word at the falling edge of word_cycle and offer a set's last beat at that of beat_cycle,
  // with a broken load of invalid points queued straight behind the beat
  task automatic timed_last_beat(input int word_cycle, input int set, input int beat_cycle, input int length,
                                 input bit pause, output int last_id, output int broken_id);
    fork
      begin
        while (cycle < word_cycle - 1) @(negedge clk);
        @(posedge clk);
        res_hold = 1'b0;
        @(posedge clk);
        res_hold = 1'b1;
      end
      begin
        while (cycle < beat_cycle - 1) @(negedge clk);
        @(posedge clk);
        queue_template(set, 511, 511, -1, 511, last_id);
        queue_template(EMPTY, 0, length - 1, 0, pause ? -1 : length - 1, broken_id);
      end
    join
  endtask

  // Window 2 is scored at the threshold of virus_b, so the swapped virus set gives a none word there
  function automatic int high_case(input int set);
    return (set == VIRUS_SWAP) ? VIRUS_SWAP_HIGH : set;
  endfunction

  // Complete a set at an offset from the scoring start of window 2 while window 1 waits for its last result word
  // The broken load behind it carries invalid points. Every point of rotation 0 adds to the peaks of both swapped
  // sets, so a beat of that load written over the next set changes the words of the window scored with it.
  task automatic set_at_start(input int offset, input int current, input int next, inout int w1);
    int w2;
    int w3;
    int used;
    int length;
    bit pause;
    int last_id;
    int broken_id;
    int sent;
    int word_cycle;
    int beat_cycle;
    int start_cycle;
    int broken_first;
    string ending;
    logic [31:0] value;

    // send window 2 and the next set but its last beat
    note($sformatf("offset %0d: window %0d scored with %s, %s loading", offset, w1, case_name(current),
                   case_name(next)));
    w2 = new_window(high_case(current), 1'b1);
    fork
      send_window(w2);
      send_template(next, 0, 510, 0, -1, sent);
    join
    if (sent != 511) fail($sformatf("%0d of 511 beats of %s taken", sent, case_name(next)));
    write_score(VIRUS_B_SWAP);

    // wait until the map of window 2 is full and held back by the last word of window 1
    value = '0;
    for (int i = 0; i < 100 && !value[MAP_FULL]; i++) read_status(value);
    if ((value & 32'h0000_007E) != 32'h0000_0074)
      fail($sformatf("STATUS %08h before the timed start: expected MAP_FULL, RESULTS, TPL_LOADING and SET_READY alone",
                     value));
    take_all_but_last(w1);

    // time the last word and the last beat
    @(negedge clk);
    beat_cycle = cycle + 8;
    word_cycle = beat_cycle - START_AFTER_WORD - offset;
    length = 1 + $urandom_range(7);
    pause = 1'($urandom_range(1));
    timed_last_beat(word_cycle, next, beat_cycle, length, pause, last_id, broken_id);
    wait_template(last_id, sent);
    if (sent != 1 || tpl_last_cycle != beat_cycle)
      fail($sformatf("the last beat of %s was taken at cycle %0d, not when offered at %0d", case_name(next),
                     tpl_last_cycle, beat_cycle));
    wait_window_or_last(w1, 50);
    if (last_done_cycle != word_cycle)
      fail($sformatf("the last word of window %0d was taken at cycle %0d, not at %0d", w1, last_done_cycle, word_cycle));
    start_cycle = word_cycle + START_AFTER_WORD;

    // expect the set whose last beat came before the start
    used = (beat_cycle < start_cycle) ? next : current;
    win_case[w2] = high_case(used);
    note($sformatf("last word at cycle %0d, scoring start at %0d, last beat of %s at %0d: window %0d must use %s",
                   word_cycle, start_cycle, case_name(next), beat_cycle, w2, case_name(used)));

    // score window 3 with the next set unless window 2 used it
    if (used == next) begin
      wait_template(broken_id, sent);
      broken_first = tpl_first_cycle;
      w3 = w2;
    end else begin
      res_hold = 1'b0;
      repeat (4) @(negedge clk);
      write_score(next);
      w3 = new_window(next, 1'b1);
      fork
        begin
          wait_window_or_last(w2, 20000);
          res_hold = 1'b1;
        end
        begin
          wait_template(broken_id, sent);
          broken_first = tpl_first_cycle;
        end
        send_window(w3);
      join
    end
    if (sent != length) fail($sformatf("broken load: %0d of %0d beats taken", sent, length));
    ending = pause ? "then a pause" : "tpl_last on the last";
    note($sformatf("broken load of %0d beats, %s, its first beat taken %0d cycles after the last beat of %s", length,
                   ending, broken_first - beat_cycle, case_name(next)));

    // check tpl_ready low for one cycle after the last beat, and while the set waits
    // STATUS.SCORING falls 36 cycles before res_valid rises, and the waiting beat is taken at the edge after it.
    if (used == next && broken_first != beat_cycle + 2)
      fail($sformatf("the first beat behind the last beat of %s was taken %0d cycles after it, expected 2",
                     case_name(next), broken_first - beat_cycle));
    if (used == current && broken_first != win_res_first[w2] - 36)
      fail($sformatf("the first beat behind the last beat of %s was taken %0d cycles before the first result word of window %0d, expected 36",
                     case_name(next), win_res_first[w2] - broken_first, w2));
    w1 = w3;
  endtask

  // Sweep the last beat of a set over the scoring start, sets alternating
  task automatic sets_at_start();
    int w1;
    int current;
    int next;
    int swap;
    logic [31:0] value;
    fresh_core();
    current = $urandom_range(1) ? VIRUS_SWAP : VIRUS_B_SWAP;
    next = (current == VIRUS_SWAP) ? VIRUS_B_SWAP : VIRUS_SWAP;
    write_thresholds(high_case(current));
    send_set(current);
    res_hold = 1'b1;
    w1 = new_window(high_case(current), 1'b1);
    send_window(w1);
    for (int offset = -2; offset <= 2; offset++) begin
      set_at_start(offset, current, next, w1);
      swap = current;
      current = next;
      next = swap;
    end
    res_hold = 1'b0;
    wait_window_or_last(w1, 20000);
    read_status(value);
    if (!value[SET_READY] || value[SCORING] || value[RESULTS])
      fail($sformatf("STATUS %08h after the sweep: expected SET_READY and the core idle", value));
    write_expect(ADDR_COMMAND, CLEAR_ERRORS, 4'hF, OKAY, "CLEAR_ERRORS");
  endtask

  // A complete set stays in use when a later load breaks
  task automatic test_tpl_sets();
    int w;
    int w1;
    int w2;
    int sent;
    int delay;
    int length;
    int round_length [2];
    bit pause;
    logic [31:0] value;
    write_thresholds(VIRUS);

    // broken loads just after a complete set, the core idle
    note("case A: broken loads after a complete set, nothing scored yet");
    round_length[0] = 1;
    round_length[1] = 2 + $urandom_range(298);
    if ($urandom_range(1)) begin
      round_length[0] = round_length[1];
      round_length[1] = 1;
    end
    for (int round = 0; round < 2; round++) begin
      delay = $urandom_range(20);
      set_then_broken_load(VIRUS, EDGE, delay, round_length[round], 1'b0);
    end
    w = new_window(VIRUS, 1'b1);
    send_window(w);
    wait_window_or_last(w, 40000);

    // a waiting set and a broken load after a scored window
    note("case B: a broken load after a complete set, the previous set scored");
    fresh_core();
    write_thresholds(VIRUS_B);
    send_set(VIRUS_B);
    w1 = new_window(VIRUS_B, 1'b1);
    send_window(w1);
    wait_window_or_last(w1, 40000);
    write_score(VIRUS);
    delay = $urandom_range(20);
    length = 1 + $urandom_range(399);
    pause = 1'($urandom_range(1));
    set_then_broken_load(VIRUS, RAND0, delay, length, pause);
    w2 = new_window(VIRUS, 1'b1);
    send_window(w2);
    wait_window_or_last(w2, 40000);

    // the same while the first window is scored
    note("case B': the set completes and a load breaks while a window is scored");
    fresh_core();
    write_thresholds(VIRUS);
    send_set(VIRUS);
    w1 = new_window(VIRUS, 1'b1);
    send_window(w1);
    wait_status_scoring("window 1 of case B'");
    write_score(VIRUS_B);
    send_set(VIRUS_B);
    read_status(value);
    if (!value[SCORING] || win_res_started[w1])
      fail($sformatf("STATUS %08h: the set was not complete while the first window was scored", value));
    delay = $urandom_range(20);
    length = 1 + $urandom_range(399);
    pause = !pause;
    repeat (delay) @(negedge clk);
    w2 = new_window(VIRUS_B, 1'b1);
    fork
      begin
        int offered;
        offered = cycle;
        broken_load(RAND0 + 1, length, pause, sent);
        note($sformatf("the broken load's first beat waited %0d cycles", tpl_first_cycle - offered));
      end
      send_window(w2);
    join
    wait_window_or_last(w1, 40000);
    wait_window_or_last(w2, 40000);
    read_status(value);
    if (!value[SET_READY] || value[TPL_LOADING] != pause)
      fail($sformatf("STATUS %08h after case B': expected SET_READY and TPL_LOADING %0d", value, pause));
    write_expect(ADDR_COMMAND, CLEAR_ERRORS, 4'hF, OKAY, "CLEAR_ERRORS");

    // a set completing at the scoring start, a load straight behind it
    note("case C: the last beat of a set around a scoring start, a broken load back to back");
    sets_at_start();
  endtask

  // Expect the idle check of a BIST start six clk cycles after the COMMAND write is taken, because the request
  // register follows at the next ctrl_clk edge and the core then takes one edge to see it and three to close the
  // ports, settle and check. The ports are seen closed one cycle before the check.
  localparam int BIST_CHECK_DELAY = 6;

  // Break a window with an early pix_last and time a BIST start so that the idle check falls low to high cycles later
  task automatic drain_round(input int low, input int high);
    int w;
    int k;
    int rate;
    int error_beat;
    int index;
    int error_cycle;
    int offset;
    int offsets [$];
    int present_cycle;
    int check_cycle;
    int close_cycle;
    int sent;
    int busy_reads;
    logic [31:0] value;
    logic [31:0] check_value;
    logic [1:0] resp;
    logic [1:0] check_resp;
    bit aborted;
    int write_edge;
    int ar_edge;
    int ar_cycle;
    int r_cycle;

    // load a set unless one is ready
    read_status(value);
    if (!value[SET_READY]) send_set(VIRUS);
    expect_status(32'h0000_017F, 32'h0000_0040, "a set loaded, the core idle");

    // send k whole rows at full rate, then the first beat of row k with pix_last
    // Start on either phase of ctrl_clk, so that the idle check can fall an odd or an even number of cycles later.
    k = 5 + $urandom_range(57);
    error_beat = 16 * k;
    rate = (lanes == 2) ? 2 : 1;
    w = new_window(VIRUS, 1'b0);
    @(negedge clk);
    repeat ($urandom_range(1)) @(negedge clk);
    note($sformatf("window of %0d rows, pix_last on beat %0d", k, error_beat));
    fork
      stream_pixels(VIRUS, 0, error_beat, 0, error_beat, w, sent);
      begin

        // predict the error beat from a beat sixteen before it
        while (win_beats[w] < error_beat - 15) @(negedge clk);
        index = win_beats[w] - 1;
        error_cycle = pix_taken_cycle + rate * (error_beat - index);

        // pick an offset of the idle check that a falling ctrl_clk edge can give
        while (!ctrl_clk) @(negedge clk);
        offsets.delete();
        for (int d = low; d <= high; d++) begin
          if ((error_cycle + d - BIST_CHECK_DELAY - 2 - (cycle + 1)) % 2 == 0) offsets.push_back(d);
        end
        offset = offsets[$urandom_range(offsets.size() - 1)];
        present_cycle = error_cycle + offset - BIST_CHECK_DELAY - 2;

        // present the write at the ctrl_clk edge two cycles before it is taken
        while (cycle < present_cycle - 1) @(negedge clk);
        if (cycle != present_cycle - 1 || !ctrl_clk) fail("the BIST_START write cannot be timed");
        fork
          axi_write_full(ADDR_COMMAND, BIST_START, 4'hF, 1'b0, resp, aborted, write_edge);
          begin

            // read STATUS with its data taken at the idle check
            @(negedge ctrl_clk);
            @(negedge ctrl_clk);
            axi_read_full(ADDR_STATUS, 1'b0, check_value, check_resp, aborted, ar_edge, ar_cycle, r_cycle);
          end
          begin
            close_cycle = -1;
            while (close_cycle < 0 && cycle < present_cycle + 40) begin
              @(negedge clk);
              if (write_taken_cycle >= present_cycle && !tpl_ready) close_cycle = cycle;
            end
          end
        join
      end
    join

    // check the timing that the case rests on
    check_cycle = write_taken_cycle + BIST_CHECK_DELAY;
    note($sformatf("error beat at cycle %0d, write taken at %0d, ports closed at %0d, idle check at %0d (%0d after the error beat)",
                   pix_last_cycle, write_taken_cycle, close_cycle, check_cycle, check_cycle - pix_last_cycle));
    if (pix_last_cycle != error_cycle)
      fail($sformatf("the error beat came at cycle %0d, not at the predicted %0d", pix_last_cycle, error_cycle));
    if (close_cycle != check_cycle - 1)
      fail($sformatf("the ports closed at cycle %0d, expected %0d", close_cycle, check_cycle - 1));
    if (check_cycle - pix_last_cycle < low || check_cycle - pix_last_cycle > high)
      fail($sformatf("the idle check fell %0d cycles after the error beat, outside %0d to %0d", check_cycle - pix_last_cycle,
                     low, high));

    // the start must be refused while the rows before the error are written
    if (check_resp != OKAY || !check_value[MAP_BUSY])
      fail($sformatf("STATUS %08h at the idle check, %0d cycles after the error beat: MAP_BUSY is clear", check_value,
                     check_cycle - pix_last_cycle));
    if (resp == OKAY) begin
      fail($sformatf("BIST_START accepted %0d cycles after a framing error, while the map writes were in flight",
                     check_cycle - pix_last_cycle));
      wait_bist_done(value);
    end else if (resp != SLVERR) begin
      fail($sformatf("BIST_START response %0d", resp));
    end else begin
      note("BIST_START refused while the map writes drain");
    end

    // wait for MAP_BUSY to fall
    busy_reads = 0;
    value = 32'h2;
    for (int i = 0; i < 100 && value[MAP_BUSY]; i++) begin
      read_status(value);
      if (value[MAP_BUSY]) busy_reads++;
    end
    if (value[MAP_BUSY]) fail("MAP_BUSY never fell after the framing error");
    if (!value[PIX_ERROR]) fail($sformatf("STATUS %08h after the early pix_last: PIX_ERROR is clear", value));
    note($sformatf("MAP_BUSY clear at cycle %0d, after %0d more STATUS reads with it set", cycle, busy_reads));
  endtask

  // No BIST entry while the map writes of a discarded window are in flight
  task automatic test_bist_drain();
    logic [31:0] value;
    write_thresholds(VIRUS);
    drain_round(2, 4);
    drain_round(5, 7);

    // start once the writes are over
    while (cycle < pix_last_cycle + 100) @(negedge clk);
    write_expect(ADDR_COMMAND, BIST_START, 4'hF, OKAY, "BIST_START once MAP_BUSY is clear");
    wait_bist_done(value);
    if (!value[BIST_DONE] || value[BIST_FAILED] || value[SET_READY])
      fail($sformatf("STATUS %08h after BIST: expected BIST_DONE, no BIST_FAIL and no set", value));
    read_expect(ADDR_BIST_FAIL, 32'h0, OKAY, "BIST_FAIL");
    write_expect(ADDR_COMMAND, CLEAR_ERRORS, 4'hF, OKAY, "CLEAR_ERRORS");
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  // Time limit of each test
  function automatic real test_limit_us(input string name);
    case (name)
      "virus": return 400.0;
      "random": return 1200.0;
      "dr1": return 900.0;
      "reset_core": return 700.0;
      "reset_ctrl": return 600.0;
      "stall": return 900.0;
      "axi": return 200.0;
      "mbist": return 800.0;
      "framing": return 500.0;
      "windows": return 1000.0;
      "test_reset": return 40.0;
      "tpl_sets": return 800.0;
      "bist_drain": return 150.0;
      default: return 100.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "virus": test_virus();
      "random": test_random();
      "dr1": test_dr1();
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      "stall": test_stall();
      "axi": test_axi();
      "mbist": test_mbist();
      "framing": test_framing();
      "windows": test_windows();
      "test_reset": test_mode_resets();
      "tpl_sets": test_tpl_sets();
      "bist_drain": test_bist_drain();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Check that nothing follows a test
  task automatic check_quiet();
    repeat (200) @(negedge clk);
    if (expected_queue.size() > 0) fail($sformatf("%0d windows still without results", expected_queue.size()));
    poller_stop();
    expect_status(32'h000F_3118, 32'((tag_count % 16) << 16), "STATUS at the end of the test");
  endtask

  // A run may hold a second test (+then=NAME), which starts from both resets, because sign-off takes twelve runs at most.
  initial begin : main
    real limit_us;
    string then_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "virus";
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    limit_us = test_limit_us(test_name) + ((then_name == "") ? 0.0 : test_limit_us(then_name));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %.0f us", limit_us));
        finish_run();
      end
    join_none
    start_up();
    load_cases();
    run_test(test_name);
    check_quiet();

    // run the second test from both resets
    if (then_name != "") begin
      note($sformatf("%s done, %0d errors; %s follows", test_name, errors, then_name));
      test_name = then_name;
      mag_shadow = 11'h080;
      score_shadow = 9'h080;
      start_up();
      run_test(test_name);
      check_quiet();
    end
    finish_run();
  end

endmodule
