// ============================================================================
// sce_ingest.sv    Pixel port, pass and line tracking, slot selection
// ============================================================================

module sce_ingest
  import sce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Pixel port
  input  logic                          pix_valid,
  input  logic                          pix_sop,
  input  logic                          pix_sol,
  input  logic                          pix_eop,
  input  logic [31:0]                   pix_data,

  // Active table
  input  logic [WINDOWS-1:0]            act_enable,
  input  logic [WINDOWS*W_THR-1:0]      act_threshold,
  input  logic [WINDOWS*W_COL-1:0]      act_col_lo,
  input  logic [WINDOWS*W_COL-1:0]      act_col_hi,
  input  logic [WINDOWS*W_LINE-1:0]     act_line_lo,
  input  logic [WINDOWS*W_LINE-1:0]     act_line_hi,
  input  logic [WINDOWS*W_COL-1:0]      act_sample_base,
  input  logic [WINDOWS*W_STEP-1:0]     act_sample_step,
  input  logic [WINDOWS-1:0]            pending,

  // Pass and window events
  output logic                          activate,
  output logic                          pass_start,
  output logic                          pass_end,
  output logic                          open_valid,
  output logic [W_WIN-1:0]              open_window,
  output logic                          open_skip,
  output logic                          done_valid,
  output logic [W_WIN-1:0]              done_window,
  output logic [WINDOWS-1:0]            done_due,

  // Store writes
  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [W_BANK-1:0]             wr_bank,
  output logic [W_ADDR-1:0]             wr_addr,
  output logic [W_WORD-1:0]             wr_data,
  output logic [1:0]                    wr_mask
);

  // Beat delay ahead of the compare, one more than the selection of line 0
  localparam int DELAY = 9;

  typedef struct packed {
    logic              valid;
    logic              first;
    logic              last;
    logic              pass_first;
    logic              ends_pass;
    logic              pass_last;
    logic [W_LINE-1:0] line;
    logic [7:0]        index;
    logic [31:0]       data;
  } beat_t;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        in_valid;
  logic        in_sop;
  logic        in_sol;
  logic        in_eop;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
      in_sol   <= 1'b0;
      in_eop   <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= pix_valid;
      in_sop   <= pix_sop;
      in_sol   <= pix_sol;
      in_eop   <= pix_eop;
      in_data  <= pix_data;
    end
  end

  // ==========================================================================
  // Pass and line tracking
  // ==========================================================================

  logic              pass_open;
  logic              line_open;
  logic [W_LINE-1:0] line_number;
  logic [7:0]        beat_number;
  logic              activate_wait;

  logic              take_sop;
  logic              drained;
  logic              sop_end_now;
  logic              sop_end_late;
  logic              sol_like;
  logic              line_room;
  logic              start_line;
  logic              continue_line;
  logic              taken;
  logic              eop_end;
  beat_t             entry;

  // A pix_sop that comes while the previous one still waits to activate
  // is taken as a line start, so that every pass gets its activate.
  assign take_sop      = in_valid && in_sop && !activate_wait;
  assign sol_like      = in_valid && !take_sop && (in_sol || in_sop);
  assign line_room     = line_number != W_LINE'(4095);
  assign start_line    = in_valid && !take_sop && pass_open && (sol_like || !line_open) && line_room;
  assign continue_line = in_valid && !take_sop && pass_open && line_open && !sol_like;
  assign taken         = take_sop || start_line || continue_line;
  assign eop_end       = in_valid && in_eop && (pass_open || take_sop);

  // A pix_sop that finds its pass open ends that pass at once when nothing
  // of it is left in the beat delay or the writer, as after the 128-cycle
  // gap. Otherwise the end travels with the beat and activation waits for it.
  assign sop_end_now  = take_sop && pass_open && drained;
  assign sop_end_late = take_sop && pass_open && !drained;

  always_comb begin
    entry            = '0;
    entry.valid      = taken;
    entry.first      = take_sop || start_line;
    entry.pass_first = take_sop;
    entry.ends_pass  = sop_end_late;
    entry.pass_last  = eop_end;
    entry.data       = in_data;
    if (take_sop) begin
      entry.line  = '0;
      entry.index = '0;
    end else if (start_line) begin
      entry.line  = line_number + W_LINE'(1);
      entry.index = '0;
    end else begin
      entry.line  = line_number;
      entry.index = beat_number;
    end
    entry.last = taken && (in_eop || entry.index == 8'd255);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      line_open <= 1'b0;
    end else begin
      if (take_sop) begin
        pass_open <= !in_eop;
      end else if (eop_end) begin
        pass_open <= 1'b0;
      end
      if (taken) begin
        line_open <= !entry.last;
      end else if (sol_like || eop_end) begin
        line_open <= 1'b0;
      end
    end
  end

  // Line and beat counters
  logic count_clk;

  sce_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
      beat_number <= '0;
    end else begin
      line_number <= entry.line;
      beat_number <= entry.index + 8'd1;
    end
  end

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  // Pass ends are counted from the pixel port until pass_end is given for
  // them behind the writer. An activate waits until every pass that ended
  // before its pix_sop has had its pass_end.
  logic [2:0] ends_open;
  logic [2:0] ends_ahead;
  logic       end_given;
  logic       close_end;
  logic [2:0] ends_now;
  logic [2:0] ends_ahead_now;
  logic [2:0] ends_ahead_left;
  logic       activate_next;
  logic       select_busy;
  logic       select_start;

  assign ends_now        = ends_open - 3'(end_given) + 3'(sop_end_late);
  assign ends_ahead_left = ends_ahead - 3'(end_given && ends_ahead != 3'd0);
  assign activate_next   = !select_busy && !select_start
                        && ((take_sop && ends_now == 3'd0) || (activate_wait && ends_ahead_left == 3'd0));

  assign ends_ahead_now = take_sop ? ends_now : ends_ahead_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ends_open     <= '0;
      ends_ahead    <= '0;
      activate_wait <= 1'b0;
      activate      <= 1'b0;
      pass_start    <= 1'b0;
    end else begin
      ends_open     <= ends_open - 3'(end_given) + 3'(sop_end_late) + 3'(eop_end);
      ends_ahead    <= ends_ahead_now;
      activate_wait <= (take_sop || activate_wait) && !activate_next;
      activate      <= activate_next;
      pass_start    <= activate;
    end
  end

  // ==========================================================================
  // Slot selection
  // ==========================================================================

  logic                request_valid;
  logic [W_LINE-1:0]   request_line;
  logic                request_pass;
  logic                table_ready;
  logic [W_LINE-1:0]   select_line;
  logic [WINDOWS-1:0]  candidates;
  logic [WINDOWS-1:0]  candidates_next;
  logic [WINDOWS-1:0]  pick;
  logic [WINDOWS-1:0]  pick_next;
  logic                pick_valid;
  logic                pick_skip;
  logic [SLOTS-1:0]    slot_used;
  logic [W_LINE-1:0]   slot_line_hi [SLOTS];

  assign table_ready  = !activate_wait && !activate;
  assign select_busy  = |candidates || pick_valid;
  assign select_start = request_valid && table_ready && !select_busy;

  // Line start request
  logic request_clk;

  sce_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (entry.first),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_line <= '0;
      request_pass <= 1'b0;
    end else begin
      request_line <= entry.line;
      request_pass <= entry.pass_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (entry.first) begin
      request_valid <= 1'b1;
    end else if (select_start) begin
      request_valid <= 1'b0;
    end
  end

  // Windows that open on the line
  // The compare over all windows is registered before the priority pick.
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      candidates_next[w] = act_enable[w] && act_line_lo[w*W_LINE +: W_LINE] == request_line;
    end
    pick_next = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (candidates[w]) begin
        pick_next = WINDOWS'(1) << w;
      end
    end
  end

  logic candidates_clk;
  logic select_line_clk;

  sce_clock_gate u_candidates_gate (
    .clk         (clk),
    .enable      (select_start || |candidates),
    .test_enable (scan_en),
    .gclk        (candidates_clk)
  );

  always_ff @(posedge candidates_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates <= '0;
    end else if (select_start) begin
      candidates <= candidates_next;
    end else begin
      candidates <= candidates & ~pick_next;
    end
  end

  sce_clock_gate u_select_line_gate (
    .clk         (clk),
    .enable      (select_start),
    .test_enable (scan_en),
    .gclk        (select_line_clk)
  );

  always_ff @(posedge select_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_line <= '0;
    end else begin
      select_line <= request_line;
    end
  end

  // One window a cycle
  logic pick_clk;

  sce_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (|candidates || pick_valid),
    .test_enable (scan_en),
    .gclk        (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick       <= '0;
      pick_valid <= 1'b0;
      pick_skip  <= 1'b0;
    end else begin
      pick       <= pick_next;
      pick_valid <= |candidates;
      pick_skip  <= |(pick_next & pending);
    end
  end

  // Fields of the picked window
  logic [W_WIN-1:0]          pick_window;
  logic [W_THR-1:0]          pick_threshold;
  logic [W_COL-1:0]          pick_col_lo;
  logic [W_COL-1:0]          pick_col_hi;
  logic [W_LINE-1:0]         pick_line_lo;
  logic [W_LINE-1:0]         pick_line_hi;
  logic [W_COL-1:0]          pick_sample_base;
  logic [W_STEP-1:0]         pick_sample_step;
  logic [7:0]                pick_last_index;

  always_comb begin
    pick_window      = '0;
    pick_threshold   = '0;
    pick_col_lo      = '0;
    pick_col_hi      = '0;
    pick_line_lo     = '0;
    pick_line_hi     = '0;
    pick_sample_base = '0;
    pick_sample_step = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      pick_window      |= {W_WIN{pick[w]}}  & W_WIN'(w);
      pick_threshold   |= {W_THR{pick[w]}}  & act_threshold[w*W_THR +: W_THR];
      pick_col_lo      |= {W_COL{pick[w]}}  & act_col_lo[w*W_COL +: W_COL];
      pick_col_hi      |= {W_COL{pick[w]}}  & act_col_hi[w*W_COL +: W_COL];
      pick_line_lo     |= {W_LINE{pick[w]}} & act_line_lo[w*W_LINE +: W_LINE];
      pick_line_hi     |= {W_LINE{pick[w]}} & act_line_hi[w*W_LINE +: W_LINE];
      pick_sample_base |= {W_COL{pick[w]}}  & act_sample_base[w*W_COL +: W_COL];
      pick_sample_step |= {W_STEP{pick[w]}} & act_sample_step[w*W_STEP +: W_STEP];
    end
    pick_last_index = 8'(pick_line_hi - pick_line_lo);
  end

  // Lowest free slot
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] allocate;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = !slot_used[s];
    end
    allocate = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        allocate = SLOTS'(1) << s;
      end
    end
    if (!pick_valid || pick_skip) begin
      allocate = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (select_start && (request_pass || slot_line_hi[s] < request_line)) begin
          slot_used[s] <= 1'b0;
        end else if (allocate[s]) begin
          slot_used[s] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot_end
    logic end_clk;

    sce_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (allocate[s]),
      .test_enable (scan_en),
      .gclk        (end_clk)
    );

    always_ff @(posedge end_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_line_hi[s] <= '0;
      end else begin
        slot_line_hi[s] <= pick_line_hi;
      end
    end
  end

  // Open events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid  <= 1'b0;
      open_window <= '0;
      open_skip   <= 1'b0;
    end else begin
      open_valid  <= pick_valid;
      open_window <= pick_window;
      open_skip   <= pick_skip;
    end
  end

  // ==========================================================================
  // Beat delay
  // ==========================================================================

  beat_t delay [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAY; k++) begin
        delay[k] <= '0;
      end
    end else begin
      delay[0] <= entry;
      for (int k = 1; k < DELAY; k++) begin
        delay[k] <= delay[k-1];
      end
    end
  end

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  beat_t      ahead;
  beat_t      beat;
  logic [7:0] beat_previous;
  logic       previous_clk;

  assign ahead = delay[DELAY-2];
  assign beat  = delay[DELAY-1];

  sce_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (beat.valid),
    .test_enable (scan_en),
    .gclk        (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_previous <= '0;
    end else begin
      beat_previous <= beat.data[31:24];
    end
  end

  beat_t      held;
  logic [7:0] held_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held          <= '0;
      held_previous <= '0;
    end else begin
      held          <= beat;
      held_previous <= beat_previous;
    end
  end

  // ==========================================================================
  // Line state and close
  // ==========================================================================

  // A line closes on the next cycle after its last beat, or with the first
  // beat of the next line, so at most one line closes in a cycle.
  logic              state_open;
  logic [W_LINE-1:0] state_line;
  logic              close_pending;
  logic              pass_last_pending;
  logic              close;
  logic              pass_event;
  logic              state_line_clk;

  assign close      = state_open && ((held.valid && held.first) || close_pending || (!held.valid && held.pass_last) || sop_end_now);
  assign pass_event = (close && pass_last_pending) || (held.valid && held.ends_pass) || (!held.valid && held.pass_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_open        <= 1'b0;
      close_pending     <= 1'b0;
      pass_last_pending <= 1'b0;
    end else if (held.valid) begin
      state_open        <= 1'b1;
      close_pending     <= held.last;
      pass_last_pending <= held.pass_last;
    end else if (close) begin
      state_open        <= 1'b0;
      close_pending     <= 1'b0;
      pass_last_pending <= 1'b0;
    end
  end

  sce_clock_gate u_state_line_gate (
    .clk         (clk),
    .enable      (held.valid),
    .test_enable (scan_en),
    .gclk        (state_line_clk)
  );

  always_ff @(posedge state_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_line <= '0;
    end else begin
      state_line <= held.line;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [SLOTS-1:0]              snap_valid;
  logic [SLOTS*W_WIN-1:0]        snap_window;
  logic [SLOTS*8-1:0]            snap_index;
  logic [SLOTS-1:0]              snap_first;
  logic [SLOTS-1:0]              snap_last;
  logic [SLOTS*W_THR-1:0]        snap_threshold;
  logic [SLOTS-1:0]              snap_left_found;
  logic [SLOTS*W_COL-1:0]        snap_left_x;
  logic [SLOTS*8-1:0]            snap_left_a;
  logic [SLOTS*8-1:0]            snap_left_b;
  logic [SLOTS-1:0]              snap_right_found;
  logic [SLOTS*W_COL-1:0]        snap_right_x;
  logic [SLOTS*8-1:0]            snap_right_a;
  logic [SLOTS*8-1:0]            snap_right_b;
  logic [SLOTS*SAMPLES-1:0]      snap_top;
  logic [SLOTS*SAMPLES-1:0]      snap_bottom;
  logic [SLOTS*SAMPLES*8-1:0]    snap_previous;
  logic [SLOTS*SAMPLES*8-1:0]    snap_current;
  logic [SLOTS*W_COL-1:0]        snap_sample_base;
  logic [SLOTS*W_STEP-1:0]       snap_sample_step;
  logic [SLOTS-1:0]              late_apply;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    sce_edge_slot u_slot (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .stage_write       (allocate[s]),
      .stage_clear       (activate),
      .stage_line        (select_line),
      .stage_window      (pick_window),
      .stage_threshold   (pick_threshold),
      .stage_col_lo      (pick_col_lo),
      .stage_col_hi      (pick_col_hi),
      .stage_last_index  (pick_last_index),
      .stage_sample_base (pick_sample_base),
      .stage_sample_step (pick_sample_step),
      .ahead_valid       (ahead.valid),
      .ahead_first       (ahead.first),
      .ahead_line        (ahead.line),
      .beat_valid        (beat.valid),
      .beat_index        (beat.index),
      .beat_data         (beat.data),
      .beat_previous     (beat_previous),
      .line_valid        (held.valid),
      .line_begin        (held.first),
      .line_index        (held.index),
      .line_data         (held.data),
      .line_previous     (held_previous),
      .line_open         (state_open),
      .line_number       (state_line),
      .close             (close),
      .abandon           (pass_event || sop_end_now),
      .snap_valid        (snap_valid[s]),
      .snap_window       (snap_window[s*W_WIN +: W_WIN]),
      .snap_index        (snap_index[s*8 +: 8]),
      .snap_first        (snap_first[s]),
      .snap_last         (snap_last[s]),
      .snap_threshold    (snap_threshold[s*W_THR +: W_THR]),
      .snap_left_found   (snap_left_found[s]),
      .snap_left_x       (snap_left_x[s*W_COL +: W_COL]),
      .snap_left_a       (snap_left_a[s*8 +: 8]),
      .snap_left_b       (snap_left_b[s*8 +: 8]),
      .snap_right_found  (snap_right_found[s]),
      .snap_right_x      (snap_right_x[s*W_COL +: W_COL]),
      .snap_right_a      (snap_right_a[s*8 +: 8]),
      .snap_right_b      (snap_right_b[s*8 +: 8]),
      .snap_top          (snap_top[s*SAMPLES +: SAMPLES]),
      .snap_bottom       (snap_bottom[s*SAMPLES +: SAMPLES]),
      .snap_previous     (snap_previous[s*SAMPLES*8 +: SAMPLES*8]),
      .snap_current      (snap_current[s*SAMPLES*8 +: SAMPLES*8]),
      .snap_sample_base  (snap_sample_base[s*W_COL +: W_COL]),
      .snap_sample_step  (snap_sample_step[s*W_STEP +: W_STEP]),
      .late_apply        (late_apply[s])
    );
  end

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic               writer_idle;
  logic [WINDOWS-1:0] writer_due;

  sce_point_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .close            (close),
    .close_line       (state_line),
    .snap_valid       (snap_valid),
    .snap_window      (snap_window),
    .snap_index       (snap_index),
    .snap_first       (snap_first),
    .snap_last        (snap_last),
    .snap_threshold   (snap_threshold),
    .snap_left_found  (snap_left_found),
    .snap_left_x      (snap_left_x),
    .snap_left_a      (snap_left_a),
    .snap_left_b      (snap_left_b),
    .snap_right_found (snap_right_found),
    .snap_right_x     (snap_right_x),
    .snap_right_a     (snap_right_a),
    .snap_right_b     (snap_right_b),
    .snap_top         (snap_top),
    .snap_bottom      (snap_bottom),
    .snap_previous    (snap_previous),
    .snap_current     (snap_current),
    .snap_sample_base (snap_sample_base),
    .snap_sample_step (snap_sample_step),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_bank          (wr_bank),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .done_valid       (done_valid),
    .done_window      (done_window),
    .done_due         (writer_due),
    .idle             (writer_idle)
  );

  // ==========================================================================
  // Pass end
  // ==========================================================================

  // pass_end follows the done events of the pass's last line and keeps
  // clear of an activate that is about to be given. A pass that a pix_sop
  // ends at once gets its pass_end with the activate, while the old table is
  // still active, and the windows of its closing line are reported as
  // done_due until the writer issues their done events.
  logic [1:0] ends_due;
  logic       pass_end_next;
  logic       beats_left;

  assign pass_end_next = ends_due != 2'd0 && writer_idle && !end_given && !activate && !pass_start
                      && !(activate_wait && ends_ahead_left == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ends_due  <= '0;
      end_given <= 1'b0;
      close_end <= 1'b0;
    end else begin
      ends_due  <= ends_due + 2'(pass_event) - 2'(pass_end_next);
      end_given <= pass_end_next;
      close_end <= sop_end_now;
    end
  end

  assign pass_end = end_given || close_end;
  assign done_due = close_end ? writer_due : '0;

  // Nothing of the open pass left behind the port
  always_comb begin
    beats_left = held.valid;
    for (int k = 0; k < DELAY; k++) begin
      beats_left |= delay[k].valid;
    end
  end

  assign drained = ends_open == 3'd0 && !beats_left && writer_idle && table_ready
                && !request_valid && !select_busy;

endmodule
