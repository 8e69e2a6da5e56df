// Spread and response
module tsm_spread #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_se,
  input  logic               orient_valid,
  input  logic               orient_first,
  input  logic [8*LANES-1:0] orient_byte,
  output logic               bank_wr_en,
  output logic [7:0]         bank_wr_addr,
  output logic [8*48-1:0]    bank_wr_data,
  output logic               map_done,
  output logic               writing
);

  localparam int GROUPS = 64 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int HELD = 4 * LANES;

  logic                  restart;
  logic [5:0]            row_count;
  logic [GROUP_BITS-1:0] group_count;
  logic [5:0]            write_row;
  logic [GROUP_BITS-1:0] write_group;
  logic [8*LANES-1:0]    write_bus;
  logic [5:0]            rows_done;

  logic                  busy;
  logic [1:0]            phase;
  logic [5:0]            compute_row;
  logic [6:0]            next_row;
  logic                  rows_ready;
  logic                  start;
  logic                  finish;
  logic                  clear;

  logic [7:0]            slot_column [4][64];
  logic [7:0]            column_or [64];
  logic                  held_clk;
  logic [7:0]            held [HELD];
  logic [7:0]            column_used [67];
  logic [7:0]            window_or [64];
  logic [7:0]            spread_byte [16];
  logic [8*48-1:0]       word;
  logic                  word_clk;

  // Place the incoming group
  assign restart = orient_valid & orient_first;
  assign write_row = orient_first ? 6'd0 : row_count;
  assign write_group = orient_first ? '0 : group_count;
  assign write_bus = orient_valid ? orient_byte : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
      group_count <= '0;
      rows_done <= '0;
    end else if (orient_valid) begin
      group_count <= write_group + 1'b1;
      if (&write_group) begin
        row_count <= write_row + 6'd1;
        rows_done <= write_row + 6'd1;
      end else begin
        row_count <= write_row;
        if (orient_first) begin
          rows_done <= '0;
        end
      end
    end
  end

  // Start row y once rows y to y+3 are in, or all 63 rows near the bottom
  assign rows_ready = next_row <= 7'd59 ? {1'b0, rows_done} >= next_row + 7'd4 : rows_done == 6'd63;
  assign start = ~busy & ~next_row[6] & rows_ready & ~restart;
  assign finish = busy & (phase == 2'd3);

  assign writing = busy | start | bank_wr_en;

  // Rows 63 to 66 are zero, so each slot is cleared once its last row below 63 is written out.
  assign clear = finish & (compute_row >= 6'd59);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      compute_row <= '0;
      next_row <= 7'd64;
      bank_wr_en <= 1'b0;
      map_done <= 1'b0;
    end else begin
      bank_wr_en <= busy;
      map_done <= finish & (compute_row == 6'd63);
      if (restart) begin
        busy <= 1'b0;
        next_row <= '0;
      end else if (start) begin
        busy <= 1'b1;
        phase <= '0;
        compute_row <= next_row[5:0];
      end else if (busy) begin
        phase <= phase + 2'd1;
        if (finish) begin
          busy <= 1'b0;
          next_row <= {1'b0, compute_row} + 7'd1;
        end
      end
    end
  end

  // Write orientation rows into four slots, row y in slot y mod 4
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic                 group_write;
      logic                 group_clk;
      logic [8*LANES-1:0]   group_data;

      assign group_write = (orient_valid & (write_row[1:0] == slot) & (write_group == group))
                         | (clear & (compute_row[1:0] == slot));

      tsm_clock_gate u_gate (
        .clk       (clk),
        .enable    (group_write),
        .test_se   (test_se),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_data <= write_bus;
      end

      // Lane i of group g holds column L*g-1+i, so group 0 also holds column 63, which is always zero.
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign slot_column[slot][(LANES * group + lane + 63) % 64] = group_data[8*lane +: 8];
      end
    end
  end

  // OR the four rows of each column
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      column_or[column] = slot_column[0][column] | slot_column[1][column]
                        | slot_column[2][column] | slot_column[3][column];
    end
  end

  // Hold the first columns, because the next row overwrites them during the four write cycles.
  tsm_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (start),
    .test_se   (test_se),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int column = 0; column < HELD; column++) begin
      held[column] <= column_or[column];
    end
  end

  // OR four columns to the right for the pixels of this phase
  always_comb begin
    for (int column = 0; column < 67; column++) begin
      if (column < HELD) begin
        column_used[column] = held[column];
      end else if (column < 64) begin
        column_used[column] = column_or[column];
      end else begin
        column_used[column] = 8'd0;
      end
    end
    for (int column = 0; column < 64; column++) begin
      window_or[column] = column_used[column] | column_used[column+1]
                        | column_used[column+2] | column_used[column+3];
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      spread_byte[pixel] = window_or[4*pixel + int'(phase)];
    end
  end

  // Convert spread bytes to responses, 4 for an exact match down to 0 for a perpendicular one
  function automatic logic [2:0] response(input logic [7:0] near, input int orientation);
    if (near[orientation]) begin
      return 3'd4;
    end else if (near[(orientation+1)%8] | near[(orientation+7)%8]) begin
      return 3'd3;
    end else if (near[(orientation+2)%8] | near[(orientation+6)%8]) begin
      return 3'd2;
    end else if (near[(orientation+3)%8] | near[(orientation+5)%8]) begin
      return 3'd1;
    end else begin
      return 3'd0;
    end
  endfunction

  always_comb begin
    for (int orientation = 0; orientation < 8; orientation++) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        word[48*orientation + 3*pixel +: 3] = response(spread_byte[pixel], orientation);
      end
    end
  end

  // Register the bank write
  tsm_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (busy),
    .test_se   (test_se),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    bank_wr_addr <= {compute_row, phase};
    bank_wr_data <= word;
  end

endmodule
