// Assertion activity counters

// Count BIST_EN changes at one SRAM macro
module tsm_sram_activity #(
  parameter string WRAPPER = "tsm_sram"
) (
  input logic clk,
  input logic rst_n,
  input logic bist_en
);

  logic last_bist_en;
  int bist_en_changes = 0;

  always @(posedge clk) begin
    if (rst_n && bist_en != last_bist_en) bist_en_changes++;
    last_bist_en <= bist_en;
  end

  final $display("ACTIVITY %s %m bist_en_changes %0d", WRAPPER, bist_en_changes);

endmodule

// Count template writes, scoring reads and the cycles that have both
module tsm_tstore_activity (
  input logic clk,
  input logic rst_n,
  input logic write,
  input logic read
);

  int writes = 0;
  int reads = 0;
  int writes_while_reading = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (write) writes++;
      if (read) reads++;
      if (write && read) writes_while_reading++;
    end
  end

  final begin
    $display("ACTIVITY tsm_tstore %m writes %0d", writes);
    $display("ACTIVITY tsm_tstore %m reads %0d", reads);
    $display("ACTIVITY tsm_tstore %m writes_while_reading %0d", writes_while_reading);
  end

endmodule

// Count groups of the next pass taken while a pass issues, and cycles with a full prefetch buffer
module tsm_sched_activity (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       take,
  input logic       all_inserted,
  input logic [2:0] buffered
);

  int next_pass_takes = 0;
  int buffer_full = 0;

  always @(posedge clk) begin
    if (rst_n && !start) begin
      if (take && all_inserted) next_pass_takes++;
      if (buffered == 3'd4) buffer_full++;
    end
  end

  final begin
    $display("ACTIVITY tsm_sched %m next_pass_takes %0d", next_pass_takes);
    $display("ACTIVITY tsm_sched %m buffer_full %0d", buffer_full);
  end

endmodule

bind tsm_sram_256x48 tsm_sram_activity #(.WRAPPER("tsm_sram_256x48")) u_activity (
  .clk(clk), .rst_n(rst_n), .bist_en(macro_bist_en));
bind tsm_sram_256x64 tsm_sram_activity #(.WRAPPER("tsm_sram_256x64")) u_activity (
  .clk(clk), .rst_n(rst_n), .bist_en(macro_bist_en));
bind tsm_tstore tsm_tstore_activity u_activity (.clk(clk), .rst_n(rst_n), .write(beat_write), .read(rd_en));
bind tsm_sched tsm_sched_activity u_activity (.clk(clk), .rst_n(rst_n), .start(start), .take(take),
                                              .all_inserted(all_inserted), .buffered(buffered));
