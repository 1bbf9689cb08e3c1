// ============================================================================
// sce_window_state.sv    Pending and report flags, capture table, fit queue
// ============================================================================

module sce_window_state
  import sce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        pass_start,
  input  logic                        pass_end,
  input  logic                        open_valid,
  input  logic [W_WIN-1:0]            open_window,
  input  logic                        open_skip,
  input  logic                        done_valid,
  input  logic [W_WIN-1:0]            done_window,
  input  logic [WINDOWS-1:0]          done_due,

  input  logic [WINDOWS-1:0]          act_enable,
  input  logic [WINDOWS*W_COL-1:0]    act_col_lo,
  input  logic [WINDOWS*W_COL-1:0]    act_col_hi,
  input  logic [WINDOWS*W_LINE-1:0]   act_line_lo,
  input  logic [WINDOWS*W_LINE-1:0]   act_line_hi,
  input  logic [WINDOWS*W_HALF-1:0]   act_half_width,
  input  logic [WINDOWS*W_HALF-1:0]   act_half_height,
  input  logic [W_GEN-1:0]            generation,

  output logic [WINDOWS-1:0]          pending,

  output logic                        fq_valid,
  input  logic                        fq_ready,
  output logic [W_WIN-1:0]            fq_window,
  output logic [W_NLINES-1:0]         fq_lines,
  output logic [W_CENTER-1:0]         fq_cx,
  output logic [W_CENTER-1:0]         fq_cy,
  output logic [W_HALF-1:0]           fq_half_width,
  output logic [W_HALF-1:0]           fq_half_height,
  output logic [W_GEN-1:0]            fq_generation,

  output logic [WINDOWS-1:0]          report_valid,
  output logic [WINDOWS-1:0]          report_kind,
  output logic [WINDOWS*W_GEN-1:0]    report_generation,

  input  logic                        result_sent,
  input  logic [W_WIN-1:0]            result_window,
  input  logic                        report_sent,
  input  logic [W_WIN-1:0]            report_window
);

  // ==========================================================================
  // Event decode
  // ==========================================================================

  logic [WINDOWS-1:0] done_hit;
  logic [WINDOWS-1:0] skip_hit;
  logic [WINDOWS-1:0] result_hit;
  logic [WINDOWS-1:0] report_hit;
  logic [WINDOWS-1:0] truncate_hit;
  logic [WINDOWS-1:0] due_hit;
  logic [WINDOWS-1:0] first_done;

  logic [WINDOWS-1:0] done_in_pass;
  logic [WINDOWS-1:0] skipped_in_pass;
  logic [WINDOWS-1:0] overrun_due;
  logic [WINDOWS-1:0] truncated_due;

  for (genvar w = 0; w < WINDOWS; w++) begin : gen_decode
    assign done_hit[w]   = done_valid && done_window == W_WIN'(w);
    assign skip_hit[w]   = open_valid && open_skip && open_window == W_WIN'(w);
    assign result_hit[w] = result_sent && result_window == W_WIN'(w);
    assign report_hit[w] = report_sent && report_window == W_WIN'(w);
  end

  // A pass that a pix_sop ended at once may still have done events to come
  // from its last line. Those windows count as done at pass_end, while the
  // old table is still active, and their later done event only queues the
  // fit, since the window is pending by then.
  assign due_hit    = pass_end ? done_due : '0;
  assign first_done = done_hit & ~pending;

  // A done or skip in the cycle of pass_end still counts for the pass
  logic [WINDOWS-1:0] answered;

  assign answered     = done_in_pass | done_hit | skipped_in_pass | skip_hit | due_hit;
  assign truncate_hit = pass_end ? act_enable & ~answered : '0;

  // ==========================================================================
  // Window flags
  // ==========================================================================

  // Sets win over clears, so an event in the cycle of pass_start, result_sent
  // or report_sent is kept. A window skipped again before its OVERRUN is sent
  // keeps one OVERRUN, with the newer generation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= '0;
      done_in_pass    <= '0;
      skipped_in_pass <= '0;
      overrun_due     <= '0;
      truncated_due   <= '0;
    end else begin
      pending         <= (pending & ~result_hit) | done_hit | due_hit;
      done_in_pass    <= (pass_start ? '0 : done_in_pass) | first_done | due_hit;
      skipped_in_pass <= (pass_start ? '0 : skipped_in_pass) | skip_hit;
      overrun_due     <= (overrun_due & ~(report_hit & report_kind)) | skip_hit;
      truncated_due   <= (truncated_due & ~(report_hit & ~report_kind)) | truncate_hit;
    end
  end

  // Report outputs
  assign report_kind  = overrun_due & ~pending;
  assign report_valid = report_kind | truncated_due;

  // ==========================================================================
  // Per-window generations and capture entries
  // ==========================================================================

  typedef struct packed {
    logic [W_COL-1:0]  col_lo;
    logic [W_COL-1:0]  col_hi;
    logic [W_LINE-1:0] line_lo;
    logic [W_LINE-1:0] line_hi;
    logic [W_HALF-1:0] half_width;
    logic [W_HALF-1:0] half_height;
    logic [W_GEN-1:0]  generation;
  } capture_entry_t;

  capture_entry_t [WINDOWS-1:0] capture;

  for (genvar w = 0; w < WINDOWS; w++) begin : gen_window
    logic             overrun_gclk;
    logic             truncated_gclk;
    logic             capture_gclk;
    logic [W_GEN-1:0] overrun_generation;
    logic [W_GEN-1:0] truncated_generation;
    capture_entry_t   capture_entry;

    // Overrun generation
    sce_clock_gate u_overrun_gate (
      .clk         (clk),
      .enable      (skip_hit[w]),
      .test_enable (scan_en),
      .gclk        (overrun_gclk)
    );

    always_ff @(posedge overrun_gclk or negedge rst_n) begin
      if (!rst_n) begin
        overrun_generation <= '0;
      end else begin
        overrun_generation <= generation;
      end
    end

    // Truncated generation
    sce_clock_gate u_truncated_gate (
      .clk         (clk),
      .enable      (truncate_hit[w]),
      .test_enable (scan_en),
      .gclk        (truncated_gclk)
    );

    always_ff @(posedge truncated_gclk or negedge rst_n) begin
      if (!rst_n) begin
        truncated_generation <= '0;
      end else begin
        truncated_generation <= generation;
      end
    end

    assign report_generation[w*W_GEN +: W_GEN] = report_kind[w] ? overrun_generation : truncated_generation;

    // Capture entry
    sce_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (first_done[w] || due_hit[w]),
      .test_enable (scan_en),
      .gclk        (capture_gclk)
    );

    always_ff @(posedge capture_gclk or negedge rst_n) begin
      if (!rst_n) begin
        capture_entry <= '0;
      end else begin
        capture_entry.col_lo      <= act_col_lo[w*W_COL +: W_COL];
        capture_entry.col_hi      <= act_col_hi[w*W_COL +: W_COL];
        capture_entry.line_lo     <= act_line_lo[w*W_LINE +: W_LINE];
        capture_entry.line_hi     <= act_line_hi[w*W_LINE +: W_LINE];
        capture_entry.half_width  <= act_half_width[w*W_HALF +: W_HALF];
        capture_entry.half_height <= act_half_height[w*W_HALF +: W_HALF];
        capture_entry.generation  <= generation;
      end
    end

    assign capture[w] = capture_entry;
  end

  // ==========================================================================
  // Fit queue
  // ==========================================================================

  // Window numbers shift towards entry 0, so the head needs no read mux. Every
  // window is in the queue at most once because it stays pending until its
  // result is sent, so 20 entries never overflow.
  logic [WINDOWS-1:0][W_WIN-1:0] queue_window;
  logic [W_WIN-1:0]              queue_count;
  logic [W_WIN-1:0]              queue_tail;
  logic                          queue_pop;
  logic                          pick_valid;
  logic                          head_load;

  assign head_load  = pick_valid && (!fq_valid || fq_ready);
  assign queue_pop  = queue_count != '0 && (!pick_valid || head_load);
  assign queue_tail = queue_count - W_WIN'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_tail + W_WIN'(done_valid);
    end
  end

  for (genvar i = 0; i < WINDOWS; i++) begin : gen_queue
    logic [W_WIN-1:0] entry;
    logic [W_WIN-1:0] shifted;

    if (i < WINDOWS - 1) begin : gen_shift
      assign shifted = queue_window[i+1];
    end else begin : gen_last
      assign shifted = '0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (done_valid && queue_tail == W_WIN'(i)) begin
        entry <= done_window;
      end else if (queue_pop) begin
        entry <= shifted;
      end
    end

    assign queue_window[i] = entry;
  end

  // Head pick
  // The capture entry of the popped window is registered a cycle before the
  // center sums because the 20-way read and the sums do not fit one cycle.
  // The entry cannot change meanwhile, since the window stays pending.
  logic             pick_gclk;
  logic [W_WIN-1:0] pick_window;
  capture_entry_t   pick_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (queue_pop) begin
      pick_valid <= 1'b1;
    end else if (head_load) begin
      pick_valid <= 1'b0;
    end
  end

  sce_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gclk        (pick_gclk)
  );

  always_ff @(posedge pick_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pick_window <= '0;
      pick_entry  <= '0;
    end else begin
      pick_window <= queue_window[0];
      pick_entry  <= capture[queue_window[0]];
    end
  end

  // Head register
  logic            head_gclk;
  logic [W_COL:0]  col_sum;
  logic [W_LINE:0] line_sum;

  assign col_sum  = pick_entry.col_lo + pick_entry.col_hi;
  assign line_sum = pick_entry.line_lo + pick_entry.line_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fq_valid <= 1'b0;
    end else if (head_load) begin
      fq_valid <= 1'b1;
    end else if (fq_ready) begin
      fq_valid <= 1'b0;
    end
  end

  sce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fq_window      <= '0;
      fq_lines       <= '0;
      fq_cx          <= '0;
      fq_cy          <= '0;
      fq_half_width  <= '0;
      fq_half_height <= '0;
      fq_generation  <= '0;
    end else begin
      fq_window      <= pick_window;
      fq_lines       <= pick_entry.line_hi[W_NLINES-1:0] - pick_entry.line_lo[W_NLINES-1:0] + 1'b1;
      fq_cx          <= W_CENTER'({col_sum, 5'b0});
      fq_cy          <= W_CENTER'({line_sum, 5'b0});
      fq_half_width  <= pick_entry.half_width;
      fq_half_height <= pick_entry.half_height;
      fq_generation  <= pick_entry.generation;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(done_valid && done_window >= W_WIN'(WINDOWS)));
      assert (!(open_valid && open_window >= W_WIN'(WINDOWS)));
      assert (!(|(due_hit & pending)));
      assert (!(done_valid && done_in_pass[done_window]));
      assert (!(done_valid && queue_tail >= W_WIN'(WINDOWS)));
      assert (!(result_sent && !pending[result_window]));
      assert (!(report_sent && !report_valid[report_window]));
    end
  end

endmodule
