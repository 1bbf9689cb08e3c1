// ============================================================================
// sce.sv    SCE strip-centering engine top level
// ============================================================================

module sce
  import sce_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic        clk_pix,
  input  logic        clk_host,
  input  logic        rst_pix_n,
  input  logic        rst_host_n,

  input  logic        pix_valid,
  input  logic        pix_sop,
  input  logic        pix_sol,
  input  logic        pix_eop,
  input  logic [31:0] pix_data,

  input  logic        host_in_valid,
  input  logic [31:0] host_in_data,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [31:0] host_out_data,
  input  logic        host_out_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_n;
  logic rst_host_sync_n;
  logic host_reset_pix;
  logic pix_reset_host;

  sce_reset u_reset (
    .clk_pix         (clk_pix),
    .clk_host        (clk_host),
    .rst_pix_n       (rst_pix_n),
    .rst_host_n      (rst_host_n),
    .test_mode       (test_mode),
    .rst_pix_sync_n  (rst_n),
    .rst_host_sync_n (rst_host_sync_n),
    .host_reset_pix  (host_reset_pix),
    .pix_reset_host  (pix_reset_host)
  );

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Host link
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_ready;
  logic [5:0]  out_free;

  sce_link u_link (
    .clk_pix        (clk_pix),
    .clk_host       (clk_host),
    .rst_pix_n      (rst_n),
    .rst_host_n     (rst_host_sync_n),
    .host_reset_pix (host_reset_pix),
    .pix_reset_host (pix_reset_host),
    .scan_en        (scan_en),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .out_free       (out_free)
  );

  logic         cmd_valid;
  logic         cmd_ready;
  logic [2:0]   cmd_type;
  logic [4:0]   cmd_window;
  logic [159:0] cmd_words;

  sce_parser u_parser (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .host_reset_pix (host_reset_pix),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_type       (cmd_type),
    .cmd_window     (cmd_window),
    .cmd_words      (cmd_words)
  );

  // --------------------------------------------------------------------------
  // Window tables
  // --------------------------------------------------------------------------

  logic [WINDOWS-1:0]          act_enable;
  logic [WINDOWS*W_THR-1:0]    act_threshold;
  logic [WINDOWS*W_COL-1:0]    act_col_lo;
  logic [WINDOWS*W_COL-1:0]    act_col_hi;
  logic [WINDOWS*W_LINE-1:0]   act_line_lo;
  logic [WINDOWS*W_LINE-1:0]   act_line_hi;
  logic [WINDOWS*W_COL-1:0]    act_sample_base;
  logic [WINDOWS*W_STEP-1:0]   act_sample_step;
  logic [WINDOWS*W_HALF-1:0]   act_half_width;
  logic [WINDOWS*W_HALF-1:0]   act_half_height;
  logic [7:0]                  act_min_points;
  logic [15:0]                 act_step_center;
  logic [11:0]                 act_step_angle;
  logic [W_GEN-1:0]            generation;
  logic                        stat_valid;
  logic                        stat_ready;
  logic [3:0]                  stat_code;
  logic [W_WIN-1:0]            stat_window;
  logic [W_GEN-1:0]            stat_generation;
  logic                        activate;

  sce_config u_config (
    .clk             (clk_pix),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_type        (cmd_type),
    .cmd_window      (cmd_window),
    .cmd_words       (cmd_words),
    .activate        (activate),
    .act_enable      (act_enable),
    .act_threshold   (act_threshold),
    .act_col_lo      (act_col_lo),
    .act_col_hi      (act_col_hi),
    .act_line_lo     (act_line_lo),
    .act_line_hi     (act_line_hi),
    .act_sample_base (act_sample_base),
    .act_sample_step (act_sample_step),
    .act_half_width  (act_half_width),
    .act_half_height (act_half_height),
    .act_min_points  (act_min_points),
    .act_step_center (act_step_center),
    .act_step_angle  (act_step_angle),
    .generation      (generation),
    .stat_valid      (stat_valid),
    .stat_ready      (stat_ready),
    .stat_code       (stat_code),
    .stat_window     (stat_window),
    .stat_generation (stat_generation)
  );

  // --------------------------------------------------------------------------
  // Pixel ingest and edge extraction
  // --------------------------------------------------------------------------

  logic               pass_start;
  logic               pass_end;
  logic               open_valid;
  logic [W_WIN-1:0]   open_window;
  logic               open_skip;
  logic               done_valid;
  logic [W_WIN-1:0]   done_window;
  logic [WINDOWS-1:0] done_due;
  logic [WINDOWS-1:0] pending;
  logic               wr_valid;
  logic               wr_ready;
  logic [W_BANK-1:0]  wr_bank;
  logic [W_ADDR-1:0]  wr_addr;
  logic [W_WORD-1:0]  wr_data;
  logic [1:0]         wr_mask;

  sce_ingest u_ingest (
    .clk             (clk_pix),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_sop         (pix_sop),
    .pix_sol         (pix_sol),
    .pix_eop         (pix_eop),
    .pix_data        (pix_data),
    .act_enable      (act_enable),
    .act_threshold   (act_threshold),
    .act_col_lo      (act_col_lo),
    .act_col_hi      (act_col_hi),
    .act_line_lo     (act_line_lo),
    .act_line_hi     (act_line_hi),
    .act_sample_base (act_sample_base),
    .act_sample_step (act_sample_step),
    .pending         (pending),
    .activate        (activate),
    .pass_start      (pass_start),
    .pass_end        (pass_end),
    .open_valid      (open_valid),
    .open_window     (open_window),
    .open_skip       (open_skip),
    .done_valid      (done_valid),
    .done_window     (done_window),
    .done_due        (done_due),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_mask         (wr_mask)
  );

  // --------------------------------------------------------------------------
  // Window state and fit queue
  // --------------------------------------------------------------------------

  logic                    fq_valid;
  logic                    fq_ready;
  logic [W_WIN-1:0]        fq_window;
  logic [W_NLINES-1:0]     fq_lines;
  logic [W_CENTER-1:0]     fq_cx;
  logic [W_CENTER-1:0]     fq_cy;
  logic [W_HALF-1:0]       fq_half_width;
  logic [W_HALF-1:0]       fq_half_height;
  logic [W_GEN-1:0]        fq_generation;
  logic [WINDOWS-1:0]      report_valid;
  logic [WINDOWS-1:0]      report_kind;
  logic [WINDOWS*W_GEN-1:0] report_generation;
  logic                    result_sent;
  logic [W_WIN-1:0]        result_window;
  logic                    report_sent;
  logic [W_WIN-1:0]        report_window;

  sce_window_state u_window_state (
    .clk               (clk_pix),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_end          (pass_end),
    .open_valid        (open_valid),
    .open_window       (open_window),
    .open_skip         (open_skip),
    .done_valid        (done_valid),
    .done_window       (done_window),
    .done_due          (done_due),
    .act_enable        (act_enable),
    .act_col_lo        (act_col_lo),
    .act_col_hi        (act_col_hi),
    .act_line_lo       (act_line_lo),
    .act_line_hi       (act_line_hi),
    .act_half_width    (act_half_width),
    .act_half_height   (act_half_height),
    .generation        (generation),
    .pending           (pending),
    .fq_valid          (fq_valid),
    .fq_ready          (fq_ready),
    .fq_window         (fq_window),
    .fq_lines          (fq_lines),
    .fq_cx             (fq_cx),
    .fq_cy             (fq_cy),
    .fq_half_width     (fq_half_width),
    .fq_half_height    (fq_half_height),
    .fq_generation     (fq_generation),
    .report_valid      (report_valid),
    .report_kind       (report_kind),
    .report_generation (report_generation),
    .result_sent       (result_sent),
    .result_window     (result_window),
    .report_sent       (report_sent),
    .report_window     (report_window)
  );

  // --------------------------------------------------------------------------
  // Edge-point store
  // --------------------------------------------------------------------------

  logic                    sweep_start;
  logic [W_WIN-1:0]        sweep_window;
  logic [W_NLINES-1:0]     sweep_lines;
  logic                    sweep_issued;
  logic [BANKS-1:0]        cmd_select;
  logic [BANKS-1:0]        cmd_write;
  logic [BANKS*W_ADDR-1:0] cmd_addr;
  logic [BANKS*W_WORD-1:0] cmd_data;
  logic [BANKS*2-1:0]      cmd_mask;
  logic [BANKS*2-1:0]      cmd_lane;
  logic [BANKS-1:0]        rd_valid;
  logic [BANKS*2-1:0]      rd_lane;
  logic [BANKS*W_WORD-1:0] rd_data;

  sce_sched #(
    .N_LANES (N_LANES)
  ) u_sched (
    .clk          (clk_pix),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sweep_start  (sweep_start),
    .sweep_window (sweep_window),
    .sweep_lines  (sweep_lines),
    .sweep_issued (sweep_issued),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .cmd_select   (cmd_select),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .cmd_mask     (cmd_mask),
    .cmd_lane     (cmd_lane)
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    sce_bank u_bank (
      .clk        (clk_pix),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .cmd_select (cmd_select[b]),
      .cmd_write  (cmd_write[b]),
      .cmd_addr   (cmd_addr[b*W_ADDR +: W_ADDR]),
      .cmd_data   (cmd_data[b*W_WORD +: W_WORD]),
      .cmd_mask   (cmd_mask[b*2 +: 2]),
      .cmd_lane   (cmd_lane[b*2 +: 2]),
      .rd_valid   (rd_valid[b]),
      .rd_lane    (rd_lane[b*2 +: 2]),
      .rd_data    (rd_data[b*W_WORD +: W_WORD])
    );
  end

  logic [N_LANES-1:0]        ret_valid;
  logic [N_LANES*W_WORD-1:0] ret_data;

  sce_return #(
    .N_LANES (N_LANES)
  ) u_return (
    .clk       (clk_pix),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_lane   (rd_lane),
    .rd_data   (rd_data),
    .ret_valid (ret_valid),
    .ret_data  (ret_data)
  );

  // --------------------------------------------------------------------------
  // Fit lanes
  // --------------------------------------------------------------------------

  logic [W_CENTER-1:0]      lane_cx;
  logic [W_CENTER-1:0]      lane_cy;
  logic [W_TRIG-1:0]        lane_cos;
  logic [W_TRIG-1:0]        lane_sin;
  logic [W_HALF-1:0]        lane_half_width;
  logic [W_HALF-1:0]        lane_half_height;
  logic [3:0]               sum_select;
  logic [N_LANES-1:0]       lane_busy;
  logic [N_LANES*W_SUM-1:0] lane_sum_value;

  for (genvar k = 0; k < N_LANES; k++) begin : gen_lane
    sce_lane u_lane (
      .clk              (clk_pix),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .sweep_start      (sweep_start),
      .sweep_issued     (sweep_issued),
      .lane_cx          (lane_cx),
      .lane_cy          (lane_cy),
      .lane_cos         (lane_cos),
      .lane_sin         (lane_sin),
      .lane_half_width  (lane_half_width),
      .lane_half_height (lane_half_height),
      .ret_valid        (ret_valid[k]),
      .ret_data         (ret_data[k*W_WORD +: W_WORD]),
      .busy             (lane_busy[k]),
      .sum_select       (sum_select),
      .sum_value        (lane_sum_value[k*W_SUM +: W_SUM])
    );
  end

  // --------------------------------------------------------------------------
  // Sweeps and solver
  // --------------------------------------------------------------------------

  logic                  res_valid;
  logic                  res_ready;
  logic [W_WIN-1:0]      res_window;
  logic [W_GEN-1:0]      res_generation;
  logic [2:0]            res_status;
  logic [3:0]            res_iterations;
  logic [W_COUNT-1:0]    res_nv;
  logic [W_COUNT-1:0]    res_nh;
  logic [W_CENTER-1:0]   res_cx;
  logic [W_CENTER-1:0]   res_cy;
  logic [W_ANGLE-1:0]    res_angle;
  logic [W_RESIDUAL-1:0] res_residual;

  sce_sweep #(
    .N_LANES (N_LANES)
  ) u_sweep (
    .clk              (clk_pix),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fq_valid         (fq_valid),
    .fq_ready         (fq_ready),
    .fq_window        (fq_window),
    .fq_lines         (fq_lines),
    .fq_cx            (fq_cx),
    .fq_cy            (fq_cy),
    .fq_half_width    (fq_half_width),
    .fq_half_height   (fq_half_height),
    .fq_generation    (fq_generation),
    .act_min_points   (act_min_points),
    .act_step_center  (act_step_center),
    .act_step_angle   (act_step_angle),
    .sweep_start      (sweep_start),
    .sweep_window     (sweep_window),
    .sweep_lines      (sweep_lines),
    .sweep_issued     (sweep_issued),
    .lane_cx          (lane_cx),
    .lane_cy          (lane_cy),
    .lane_cos         (lane_cos),
    .lane_sin         (lane_sin),
    .lane_half_width  (lane_half_width),
    .lane_half_height (lane_half_height),
    .lane_busy        (lane_busy),
    .sum_select       (sum_select),
    .lane_sum_value   (lane_sum_value),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_window       (res_window),
    .res_generation   (res_generation),
    .res_status       (res_status),
    .res_iterations   (res_iterations),
    .res_nv           (res_nv),
    .res_nh           (res_nh),
    .res_cx           (res_cx),
    .res_cy           (res_cy),
    .res_angle        (res_angle),
    .res_residual     (res_residual)
  );

  // --------------------------------------------------------------------------
  // Result packer
  // --------------------------------------------------------------------------

  sce_packer u_packer (
    .clk               (clk_pix),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .host_reset_pix    (host_reset_pix),
    .generation        (generation),
    .stat_valid        (stat_valid),
    .stat_ready        (stat_ready),
    .stat_code         (stat_code),
    .stat_window       (stat_window),
    .stat_generation   (stat_generation),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_window        (res_window),
    .res_generation    (res_generation),
    .res_status        (res_status),
    .res_iterations    (res_iterations),
    .res_nv            (res_nv),
    .res_nh            (res_nh),
    .res_cx            (res_cx),
    .res_cy            (res_cy),
    .res_angle         (res_angle),
    .res_residual      (res_residual),
    .report_valid      (report_valid),
    .report_kind       (report_kind),
    .report_generation (report_generation),
    .result_sent       (result_sent),
    .result_window     (result_window),
    .report_sent       (report_sent),
    .report_window     (report_window),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_ready         (out_ready),
    .out_free          (out_free)
  );

endmodule
