// Template store
module tsm_tstore (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,
  input  logic         tpl_valid,
  input  logic [63:0]  tpl_data,
  input  logic         tpl_first,
  input  logic         tpl_last,
  output logic         tpl_ready,
  input  logic         port_hold,
  input  logic         score_start,
  input  logic         score_done,
  input  logic         sets_clear,
  output logic         set_ready,
  output logic         tpl_loading,
  output logic         frame_error,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [3:0]   bist_data_even,
  input  logic [3:0]   bist_data_odd,
  output logic [3:0]   bist_mismatch
);

  localparam int MACROS = 4;

  // Set states
  logic       scoring_set;
  logic       scoring_valid;
  logic       waiting_valid;
  logic       waiting_next;
  logic       reading;
  logic       reading_next;
  logic       loading;
  logic [8:0] count;
  logic       swap;
  logic       load_set;
  logic       beat_write;
  logic [8:0] beat_index;
  logic       set_done;
  logic       set_error;

  // Port registers
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        beat_clk;
  logic        beat_taken;

  assign beat_taken = tpl_valid & tpl_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      tpl_ready <= ~port_hold & ~(beat_taken & tpl_last) & ~(reading_next & waiting_next);
      beat_valid <= beat_taken;
      beat_first <= tpl_first;
      beat_last <= tpl_last;
    end
  end

  tsm_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_taken),
    .test_se   (test_se),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= tpl_data;
  end

  // Promote a waiting set whenever no scoring reads the other half, so that a load never overwrites a
  // complete set that a later start would use. The port closes while one set is scored and another waits.
  assign swap = waiting_valid & ~reading;
  assign reading_next = sets_clear ? 1'b0 : score_start | (reading & ~score_done);
  assign waiting_next = sets_clear ? 1'b0 : set_done | (waiting_valid & ~swap);

  // A swap and a first beat can meet, so the beat goes to the set that stops scoring.
  assign load_set = swap ? scoring_set : ~scoring_set;

  assign beat_write = beat_valid & (beat_first | loading);
  assign beat_index = beat_first ? 9'd0 : count;
  assign set_done = beat_valid & ~beat_first & loading & beat_last & (count == 9'd511);
  assign set_error = beat_valid & ((beat_first & beat_last)
                                 | (~beat_first & loading & (beat_last ^ (count == 9'd511))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scoring_set <= 1'b0;
      scoring_valid <= 1'b0;
      waiting_valid <= 1'b0;
      reading <= 1'b0;
      loading <= 1'b0;
      count <= '0;
      frame_error <= 1'b0;
    end else if (sets_clear) begin
      scoring_valid <= 1'b0;
      waiting_valid <= 1'b0;
      reading <= 1'b0;
      loading <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      reading <= reading_next;
      waiting_valid <= waiting_next;

      if (swap) begin
        scoring_set <= ~scoring_set;
        scoring_valid <= 1'b1;
      end

      // Start, continue, finish or drop the set on the beat
      if (beat_valid && beat_first) begin
        loading <= ~beat_last;
        count <= 9'd1;
      end else if (beat_valid && loading) begin
        loading <= ~beat_last & (count != 9'd511);
        count <= count + 9'd1;
      end

      frame_error <= set_error;
    end
  end

  assign set_ready = scoring_valid | waiting_valid;

  // Check that no beat lands while both halves hold sets in use
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && waiting_valid && reading));
  assert property (@(posedge clk) disable iff (!rst_n) !(set_done && waiting_valid));
  assign tpl_loading = loading | (beat_valid & beat_first & ~beat_last);

  // Macros with their address, data and capture registers
  logic [63:0] captured [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : u_tmem
    localparam logic SET = 1'(m / 2);
    localparam logic HALF = 1'(m % 2);

    logic        write;
    logic        read;
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] din;
    logic [63:0] dout;
    logic        din_clk;
    logic        read_done;
    logic        bist_read_done;
    logic        capture_clk;
    logic [63:0] capture;

    assign write = beat_write & (load_set == SET) & (beat_index[0] == HALF);
    assign read = rd_en & (scoring_set == SET);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
        read_done <= 1'b0;
        bist_read_done <= 1'b0;
      end else begin
        men <= write | read;
        wen <= write;
        ren <= read;
        read_done <= ren;
        bist_read_done <= bist_ren;
      end
    end

    always_ff @(posedge clk) begin
      if (write || read) begin
        addr <= write ? {beat_index[8:4], beat_index[3:1]} : rd_addr;
      end
    end

    tsm_clock_gate u_din_gate (
      .clk       (clk),
      .enable    (write),
      .test_se   (test_se),
      .gated_clk (din_clk)
    );

    always_ff @(posedge din_clk) begin
      din <= beat_data;
    end

    tsm_sram_256x64 u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_se        (test_se),
      .men            (men),
      .wen            (wen),
      .ren            (ren),
      .addr           (addr),
      .din            (din),
      .dout           (dout),
      .bist_en        (bist_en),
      .bist_men       (bist_men),
      .bist_wen       (bist_wen),
      .bist_ren       (bist_ren),
      .bist_addr      (bist_addr),
      .bist_data_even (bist_data_even[m]),
      .bist_data_odd  (bist_data_odd[m])
    );

    // Capture the read data one edge after the macro drives it
    tsm_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_done | bist_read_done),
      .test_se   (test_se),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= dout;
    end

    assign captured[m] = capture;

    tsm_bist_compare #(
      .WIDTH (64)
    ) u_compare (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_se        (test_se),
      .bist_ren       (bist_ren),
      .bist_data_even (bist_data_even[m]),
      .bist_data_odd  (bist_data_odd[m]),
      .captured       (capture),
      .mismatch       (bist_mismatch[m])
    );

    // Check that a read and a write never meet on one macro
    assert property (@(posedge clk) disable iff (!rst_n) !(write && read));
  end

  // Points of the scoring set, the low half's macro in bits 63:0
  assign rd_data = scoring_set ? {captured[3], captured[2]} : {captured[1], captured[0]};

endmodule
