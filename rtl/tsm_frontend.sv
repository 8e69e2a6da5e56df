// Edge front end
module tsm_frontend #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_se,
  input  logic               pix_valid,
  input  logic [31:0]        pix_data,
  input  logic               pix_first,
  input  logic               pix_last,
  output logic               pix_ready,
  input  logic               port_hold,
  input  logic               map_release,
  input  logic [10:0]        mag_thresh,
  input  logic               map_done,
  input  logic               map_writing,
  output logic               window_active,
  output logic               frame_error,
  output logic               map_started,
  output logic               orient_valid,
  output logic               orient_first,
  output logic [8*LANES-1:0] orient_byte
);

  localparam int GROUPS = 64 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int WIDTH = 8 * LANES;

  logic                  take;
  logic                  in_window;
  logic [9:0]            beat_count;
  logic                  count_end;
  logic                  beat_error;
  logic                  beat_end;
  logic                  beat_keep;
  logic                  map_full;
  logic                  full_next;
  logic                  ready_next;
  logic                  threshold_clk;
  logic [10:0]           threshold;
  logic                  draining;
  logic                  stages_busy;

  logic                  beat_clk;
  logic                  beat_valid;
  logic                  beat_start;
  logic [31:0]           beat_data;
  logic                  beat_pop;

  logic                  group_valid;
  logic                  group_start;
  logic [WIDTH-1:0]      group_pixels;
  logic [5:0]            row_count;
  logic [GROUP_BITS-1:0] group_count;
  logic [5:0]            group_row;
  logic [GROUP_BITS-1:0] group_index;
  logic                  group_emit;

  logic                  line_clk;
  logic [WIDTH-1:0]      line_mid [GROUPS];
  logic [WIDTH-1:0]      line_top [GROUPS];

  logic                  column_clk;
  logic                  column_valid;
  logic                  column_first;
  logic [LANES-1:0]      column_mask;
  logic [9:0]            column_sum [LANES+2];
  logic signed [8:0]     column_diff [LANES+2];

  logic                  gradient_clk;
  logic                  gradient_valid;
  logic                  gradient_first;
  logic [LANES-1:0]      gradient_mask;
  logic signed [10:0]    gradient_x [LANES];
  logic signed [10:0]    gradient_y [LANES];

  logic                  magnitude_clk;
  logic                  magnitude_valid;
  logic                  magnitude_first;
  logic [LANES-1:0]      magnitude_mask;
  logic [9:0]            abs_x [LANES];
  logic [9:0]            abs_y [LANES];
  logic [10:0]           magnitude [LANES];
  logic [LANES-1:0]      upper;

  logic [19:0]           scaled_y [LANES];
  logic [19:0]           low_limit [LANES];
  logic [19:0]           high_limit [LANES];
  logic [2:0]            bin [LANES];
  logic [2:0]            code [LANES];
  logic [LANES-1:0]      edge_found;
  logic                  orient_clk;

  // Classify a beat at the port
  assign take = pix_valid & pix_ready;
  assign count_end = &beat_count;
  assign beat_error = take & (pix_first ? pix_last : in_window & (pix_last ^ count_end));
  assign beat_end = take & ~pix_first & in_window & pix_last & count_end;
  assign beat_keep = take & (pix_first | in_window) & ~beat_error;

  // Close the port after a complete window until the map is released
  assign full_next = beat_end | (map_full & ~map_release);

  // With two lanes every beat takes two cycles, so ready drops after each beat taken.
  assign ready_next = ~port_hold & ~full_next & ~(LANES == 2 && take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      in_window <= 1'b0;
      beat_count <= '0;
      map_full <= 1'b0;
      window_active <= 1'b0;
      draining <= 1'b0;
      frame_error <= 1'b0;
      map_started <= 1'b0;
    end else begin
      pix_ready <= ready_next;
      map_full <= full_next;
      frame_error <= beat_error;
      map_started <= take & pix_first;
      if (take & pix_first) begin
        in_window <= ~pix_last;
        beat_count <= 10'd1;
      end else if (take & in_window) begin
        in_window <= ~(pix_last | count_end);
        beat_count <= beat_count + 10'd1;
      end
      if (take & pix_first & ~pix_last) begin
        window_active <= 1'b1;
        draining <= 1'b0;
      end else if (map_done) begin
        window_active <= 1'b0;
        draining <= 1'b0;
      end else if (beat_error) begin
        draining <= 1'b1;
      end else if (draining & ~stages_busy & ~map_writing) begin
        window_active <= 1'b0;
        draining <= 1'b0;
      end
    end
  end

  // Keep the window active after a framing error until the rows completed before it are written, because a
  // BIST entry must not meet a bank write.
  assign stages_busy = beat_valid | column_valid | gradient_valid | magnitude_valid | orient_valid;

  // Sample the threshold with the first beat
  tsm_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (take & pix_first),
    .test_se   (test_se),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold <= mag_thresh;
  end

  // Capture the beat at the port
  tsm_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (take),
    .test_se   (test_se),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pix_data;
    beat_start <= pix_first;
  end

  // The beat register never overflows, because ready already follows the rate at which it empties.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_keep | (beat_valid & ~beat_pop);
    end
  end

  // Send a beat as one group, or as two groups on two cycles
  if (LANES == 2) begin : g_two_lanes
    logic second_half;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_half <= 1'b0;
      end else begin
        second_half <= beat_valid & ~second_half;
      end
    end

    assign beat_pop = beat_valid & second_half;
    assign group_start = beat_start & ~second_half;
    assign group_pixels = second_half ? beat_data[31:16] : beat_data[15:0];
  end else begin : g_four_lanes
    assign beat_pop = beat_valid;
    assign group_start = beat_start;
    assign group_pixels = beat_data;
  end

  assign group_valid = beat_valid;

  // Count group positions
  assign group_row = group_start ? 6'd0 : row_count;
  assign group_index = group_start ? '0 : group_count;
  assign group_emit = group_valid & (group_row != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
      group_count <= '0;
    end else if (group_valid) begin
      group_count <= group_index + 1'b1;
      if (&group_index) begin
        row_count <= group_row + 6'd1;
      end else begin
        row_count <= group_row;
      end
    end
  end

  // Shift the two pixel line buffers
  tsm_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (group_valid),
    .test_se   (test_se),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_mid[0] <= group_pixels;
    line_top[0] <= line_mid[GROUPS-1];
    for (int stage = 1; stage < GROUPS; stage++) begin
      line_mid[stage] <= line_mid[stage-1];
      line_top[stage] <= line_top[stage-1];
    end
  end

  // Form column sums and differences
  tsm_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (group_emit),
    .test_se   (test_se),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_sum[0] <= column_sum[LANES];
    column_sum[1] <= column_sum[LANES+1];
    column_diff[0] <= column_diff[LANES];
    column_diff[1] <= column_diff[LANES+1];
    for (int lane = 0; lane < LANES; lane++) begin
      column_sum[lane+2] <= {2'b00, line_top[GROUPS-1][8*lane +: 8]}
                          + {1'b0, line_mid[GROUPS-1][8*lane +: 8], 1'b0}
                          + {2'b00, group_pixels[8*lane +: 8]};
      column_diff[lane+2] <= $signed({1'b0, group_pixels[8*lane +: 8]})
                           - $signed({1'b0, line_top[GROUPS-1][8*lane +: 8]});
      column_mask[lane] <= (LANES * group_index + lane >= 2) && (group_row >= 6'd2);
    end
  end

  // Form gradients of columns L*g-1+lane from this group and the last two columns before it
  tsm_clock_gate u_gradient_gate (
    .clk       (clk),
    .enable    (column_valid),
    .test_se   (test_se),
    .gated_clk (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_mask <= column_mask;
    for (int lane = 0; lane < LANES; lane++) begin
      gradient_x[lane] <= $signed({1'b0, column_sum[lane+2]}) - $signed({1'b0, column_sum[lane]});
      gradient_y[lane] <= 11'(column_diff[lane]) + 11'(column_diff[lane+1] * 2) + 11'(column_diff[lane+2]);
    end
  end

  // Take magnitudes and the half-plane of the folded gradient
  tsm_clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (gradient_valid),
    .test_se   (test_se),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_mask <= gradient_mask;
    for (int lane = 0; lane < LANES; lane++) begin
      abs_x[lane] <= gradient_x[lane][10] ? 10'(-gradient_x[lane]) : gradient_x[lane][9:0];
      abs_y[lane] <= gradient_y[lane][10] ? 10'(-gradient_y[lane]) : gradient_y[lane][9:0];
      magnitude[lane] <= 11'(gradient_x[lane] ^ {11{gradient_x[lane][10]}})
                       + 11'(gradient_y[lane] ^ {11{gradient_y[lane][10]}})
                       + 11'(gradient_x[lane][10])
                       + 11'(gradient_y[lane][10]);
      if (gradient_x[lane][10] || (gradient_x[lane] == 11'sd0 && gradient_y[lane][10])) begin
        upper[lane] <= gradient_y[lane][10] || gradient_y[lane] == 11'sd0;
      end else begin
        upper[lane] <= !gradient_y[lane][10];
      end
    end
  end

  // Threshold and quantize the direction
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled_y[lane] = {2'b00, abs_y[lane], 8'd0};
      low_limit[lane] = 20'(abs_x[lane]) * 20'd106;
      high_limit[lane] = 20'(abs_x[lane]) * 20'd618;
      if (scaled_y[lane] < low_limit[lane]) begin
        bin[lane] = 3'd0;
      end else if (abs_y[lane] < abs_x[lane]) begin
        bin[lane] = 3'd1;
      end else if (scaled_y[lane] < high_limit[lane]) begin
        bin[lane] = 3'd2;
      end else begin
        bin[lane] = 3'd3;
      end
      code[lane] = upper[lane] ? bin[lane] : 3'd7 - bin[lane];
      edge_found[lane] = magnitude_mask[lane] && magnitude[lane] > threshold;
    end
  end

  tsm_clock_gate u_orient_gate (
    .clk       (clk),
    .enable    (magnitude_valid),
    .test_se   (test_se),
    .gated_clk (orient_clk)
  );

  always_ff @(posedge orient_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      orient_byte[8*lane +: 8] <= edge_found[lane] ? 8'd1 << code[lane] : 8'd0;
    end
  end

  // Carry the group tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      gradient_valid <= 1'b0;
      gradient_first <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      orient_valid <= 1'b0;
      orient_first <= 1'b0;
    end else begin
      column_valid <= group_emit;
      column_first <= group_emit & (group_row == 6'd1) & (group_index == '0);
      gradient_valid <= column_valid;
      gradient_first <= column_first;
      magnitude_valid <= gradient_valid;
      magnitude_first <= gradient_first;
      orient_valid <= magnitude_valid;
      orient_first <= magnitude_first;
    end
  end

endmodule
