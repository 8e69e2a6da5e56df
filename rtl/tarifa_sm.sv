// Tarifa-SM shape matcher
module tarifa_sm #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        ctrl_clk,
  input  logic        rst_n,
  input  logic        ctrl_rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic        tpl_valid,
  output logic        tpl_ready,
  input  logic [63:0] tpl_data,
  input  logic        tpl_first,
  input  logic        tpl_last,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        test_mode,
  input  logic        test_se,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  test_so
);

  logic                   core_reset_sync;
  logic                   ctrl_reset_sync;
  // The control domain reads the synchronized core reset as status.
  /* verilator lint_off SYNCASYNCNET */
  logic                   core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                   control_rst_n;

  logic [10:0]            mag_thresh;
  logic [8:0]             score_thresh;
  logic                   bist_request;
  logic                   clear_errors;
  logic                   bist_ack;
  logic                   bist_accepted;

  logic                   port_hold;
  logic                   map_release;
  logic                   window_active;
  logic                   pix_frame_error;
  logic                   map_started;
  logic                   orient_valid;
  logic                   orient_first;
  logic [8*LANES-1:0]     orient_byte;
  logic                   bank_wr_en;
  logic [7:0]             bank_wr_addr;
  logic [8*48-1:0]        bank_wr_data;
  logic                   map_done;
  logic                   map_writing;

  logic                   sets_clear;
  logic                   set_ready;
  logic                   tpl_loading;
  logic                   tpl_frame_error;
  logic                   template_rd_en;
  logic [7:0]             template_rd_addr;
  logic [127:0]           template_rd_data;

  logic                   score_start;
  logic [3:0]             window_tag;
  logic [7:0]             iss_bank;
  logic [7:0]             iss_point_valid;
  logic [8*6-1:0]         iss_dx;
  logic [8*6-1:0]         iss_dy;
  logic                   iss_cycle;
  logic [3:0]             iss_cy;
  logic [4:0]             iss_rot;
  logic                   iss_first;
  logic                   iss_last;
  logic [7:0]             bank_rd_en;
  logic [8*8-1:0]         bank_rd_addr;
  logic [8*48-1:0]        bank_rd_data;
  logic                   pass_valid;
  logic [3:0]             pass_cy;
  logic [4:0]             pass_rot;
  logic [16*9-1:0]        pass_score;
  logic                   score_done;
  logic                   result_busy;

  logic                   mbist_start;
  logic                   mbist_busy;
  logic                   mbist_done;
  logic [11:0]            mbist_fail;
  logic [11:0]            bist_mismatch;
  logic                   bist_en;
  logic                   bist_men;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [7:0]             bist_addr;
  logic [11:0]            bist_data_even;
  logic [11:0]            bist_data_odd;

  logic                   status_map_busy;
  logic                   status_map_full;
  logic                   status_scoring;
  logic                   status_results;
  logic                   status_tpl_loading;
  logic                   status_set_ready;
  logic                   status_bist_busy;
  logic                   status_bist_done;
  logic                   status_bist_fail;
  logic                   status_pix_error;
  logic                   status_tpl_error;
  logic [15:0]            map_cycles;
  logic [15:0]            score_cycles;

  // Synchronize both resets, bypassed in test mode
  tsm_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync)
  );

  tsm_sync u_ctrl_reset_sync (
    .clk (ctrl_clk),
    .d   (ctrl_rst_n),
    .q   (ctrl_reset_sync)
  );

  assign core_rst_n = test_mode ? rst_n : core_reset_sync;
  assign control_rst_n = test_mode ? ctrl_rst_n : ctrl_reset_sync;

  // Tie scan outputs until the chains are stitched
  assign test_so = 8'd0;

  // Map build
  tsm_frontend #(
    .LANES (LANES)
  ) u_frontend (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_ready     (pix_ready),
    .port_hold     (port_hold),
    .map_release   (map_release),
    .mag_thresh    (mag_thresh),
    .map_done      (map_done),
    .map_writing   (map_writing),
    .window_active (window_active),
    .frame_error   (pix_frame_error),
    .map_started   (map_started),
    .orient_valid  (orient_valid),
    .orient_first  (orient_first),
    .orient_byte   (orient_byte)
  );

  tsm_spread #(
    .LANES (LANES)
  ) u_spread (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_se      (test_se),
    .orient_valid (orient_valid),
    .orient_first (orient_first),
    .orient_byte  (orient_byte),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .map_done     (map_done),
    .writing      (map_writing)
  );

  // Response banks
  for (genvar k = 0; k < 8; k++) begin : u_rbank
    tsm_rbank u_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_se        (test_se),
      .wr_en          (bank_wr_en),
      .wr_addr        (bank_wr_addr),
      .wr_data        (bank_wr_data[48*k +: 48]),
      .rd_en          (bank_rd_en[k]),
      .rd_addr        (bank_rd_addr[8*k +: 8]),
      .rd_data        (bank_rd_data[48*k +: 48]),
      .bist_en        (bist_en),
      .bist_men       (bist_men),
      .bist_wen       (bist_wen),
      .bist_ren       (bist_ren),
      .bist_addr      (bist_addr),
      .bist_data_even (bist_data_even[k]),
      .bist_data_odd  (bist_data_odd[k]),
      .bist_mismatch  (bist_mismatch[k])
    );
  end

  // Template store
  tsm_tstore u_tstore (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_se        (test_se),
    .tpl_valid      (tpl_valid),
    .tpl_data       (tpl_data),
    .tpl_first      (tpl_first),
    .tpl_last       (tpl_last),
    .tpl_ready      (tpl_ready),
    .port_hold      (port_hold),
    .score_start    (score_start),
    .score_done     (score_done),
    .sets_clear     (sets_clear),
    .set_ready      (set_ready),
    .tpl_loading    (tpl_loading),
    .frame_error    (tpl_frame_error),
    .rd_en          (template_rd_en),
    .rd_addr        (template_rd_addr),
    .rd_data        (template_rd_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even[11:8]),
    .bist_data_odd  (bist_data_odd[11:8]),
    .bist_mismatch  (bist_mismatch[11:8])
  );

  // Scoring
  tsm_sched u_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_se         (test_se),
    .start           (score_start),
    .rd_en           (template_rd_en),
    .rd_addr         (template_rd_addr),
    .rd_data         (template_rd_data),
    .iss_bank        (iss_bank),
    .iss_point_valid (iss_point_valid),
    .iss_dx          (iss_dx),
    .iss_dy          (iss_dy),
    .iss_cycle       (iss_cycle),
    .iss_cy          (iss_cy),
    .iss_rot         (iss_rot),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    /* verilator lint_off PINCONNECTEMPTY */
    .issue_done      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  tsm_score u_score (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_se         (test_se),
    .iss_bank        (iss_bank),
    .iss_point_valid (iss_point_valid),
    .iss_dx          (iss_dx),
    .iss_dy          (iss_dy),
    .iss_cycle       (iss_cycle),
    .iss_cy          (iss_cy),
    .iss_rot         (iss_rot),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_addr    (bank_rd_addr),
    .bank_rd_data    (bank_rd_data),
    .pass_valid      (pass_valid),
    .pass_cy         (pass_cy),
    .pass_rot        (pass_rot),
    .pass_score      (pass_score),
    /* verilator lint_off PINCONNECTEMPTY */
    .score_update    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .score_done      (score_done)
  );

  tsm_result u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_se      (test_se),
    .start        (score_start),
    .score_thresh (score_thresh),
    .window_tag   (window_tag),
    .pass_valid   (pass_valid),
    .pass_cy      (pass_cy),
    .pass_rot     (pass_rot),
    .pass_score   (pass_score),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .busy         (result_busy)
  );

  // Sequencing and status
  tsm_seq u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_se            (test_se),
    .bist_request       (bist_request),
    .clear_errors       (clear_errors),
    .bist_ack           (bist_ack),
    .bist_accepted      (bist_accepted),
    .window_active      (window_active),
    .map_started        (map_started),
    .map_done           (map_done),
    .pix_frame_error    (pix_frame_error),
    .port_hold          (port_hold),
    .map_release        (map_release),
    .set_ready          (set_ready),
    .tpl_loading        (tpl_loading),
    .tpl_frame_error    (tpl_frame_error),
    .sets_clear         (sets_clear),
    .score_start        (score_start),
    .window_tag         (window_tag),
    .score_done         (score_done),
    .result_busy        (result_busy),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .status_map_busy    (status_map_busy),
    .status_map_full    (status_map_full),
    .status_scoring     (status_scoring),
    .status_results     (status_results),
    .status_tpl_loading (status_tpl_loading),
    .status_set_ready   (status_set_ready),
    .status_bist_busy   (status_bist_busy),
    .status_bist_done   (status_bist_done),
    .status_bist_fail   (status_bist_fail),
    .status_pix_error   (status_pix_error),
    .status_tpl_error   (status_tpl_error),
    .map_cycles         (map_cycles),
    .score_cycles       (score_cycles)
  );

  // Control port
  tsm_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .ctrl_clk           (ctrl_clk),
    .ctrl_rst_n         (control_rst_n),
    .test_se            (test_se),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (s_axi_awprot),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (s_axi_arprot),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .core_rst_n         (core_rst_n),
    .bist_request       (bist_request),
    .clear_errors       (clear_errors),
    .bist_ack           (bist_ack),
    .bist_accepted      (bist_accepted),
    .mag_thresh         (mag_thresh),
    .score_thresh       (score_thresh),
    .status_map_busy    (status_map_busy),
    .status_map_full    (status_map_full),
    .status_scoring     (status_scoring),
    .status_results     (status_results),
    .status_tpl_loading (status_tpl_loading),
    .status_set_ready   (status_set_ready),
    .status_bist_busy   (status_bist_busy),
    .status_bist_done   (status_bist_done),
    .status_bist_fail   (status_bist_fail),
    .status_pix_error   (status_pix_error),
    .status_tpl_error   (status_tpl_error),
    .window_count       (window_tag),
    .bist_fail          (mbist_fail),
    .map_cycles         (map_cycles),
    .score_cycles       (score_cycles)
  );

  // Memory BIST
  tsm_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_se        (test_se),
    .start          (mbist_start),
    .mismatch       (bist_mismatch),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .fail           (mbist_fail)
  );

endmodule
