// ============================================================================
// sce_point_writer.sv    End-of-line points and edge-point store writes
// ============================================================================

module sce_point_writer
  import sce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Closing line of every slot
  input  logic                          close,
  input  logic [W_LINE-1:0]             close_line,
  input  logic [SLOTS-1:0]              snap_valid,
  input  logic [SLOTS*W_WIN-1:0]        snap_window,
  input  logic [SLOTS*8-1:0]            snap_index,
  input  logic [SLOTS-1:0]              snap_first,
  input  logic [SLOTS-1:0]              snap_last,
  input  logic [SLOTS*W_THR-1:0]        snap_threshold,
  input  logic [SLOTS-1:0]              snap_left_found,
  input  logic [SLOTS*W_COL-1:0]        snap_left_x,
  input  logic [SLOTS*8-1:0]            snap_left_a,
  input  logic [SLOTS*8-1:0]            snap_left_b,
  input  logic [SLOTS-1:0]              snap_right_found,
  input  logic [SLOTS*W_COL-1:0]        snap_right_x,
  input  logic [SLOTS*8-1:0]            snap_right_a,
  input  logic [SLOTS*8-1:0]            snap_right_b,
  input  logic [SLOTS*SAMPLES-1:0]      snap_top,
  input  logic [SLOTS*SAMPLES-1:0]      snap_bottom,
  input  logic [SLOTS*SAMPLES*8-1:0]    snap_previous,
  input  logic [SLOTS*SAMPLES*8-1:0]    snap_current,
  input  logic [SLOTS*W_COL-1:0]        snap_sample_base,
  input  logic [SLOTS*W_STEP-1:0]       snap_sample_step,

  // Store writes
  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [W_BANK-1:0]             wr_bank,
  output logic [W_ADDR-1:0]             wr_addr,
  output logic [W_WORD-1:0]             wr_data,
  output logic [1:0]                    wr_mask,

  // Done windows
  output logic                          done_valid,
  output logic [W_WIN-1:0]              done_window,
  output logic [WINDOWS-1:0]            done_due,
  output logic                          idle
);

  localparam int ITEMS     = 18;
  localparam int ITEM_LINE = 8;
  localparam int ITEM_DONE = 17;
  localparam int DIV_STEPS = 6;

  typedef struct packed {
    logic        valid;
    logic [15:0] header;
    logic [15:0] base;
    logic        quarter;
    logic [7:0]  remainder;
    logic [7:0]  divisor;
    logic [5:0]  quotient;
    logic        equal;
  } lane_t;

  typedef struct packed {
    logic              valid;
    logic              write;
    logic              done;
    logic [W_BANK-1:0] bank;
    logic [W_ADDR-1:0] addr;
    logic [1:0]        mask;
    logic [W_WIN-1:0]  window;
    lane_t             low;
    lane_t             high;
  } item_t;

  logic advance;
  logic busy;
  logic load;

  assign advance = !(wr_valid && !wr_ready);
  assign load    = close && !busy;

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  logic [W_LINE-1:0]          line;
  logic [SLOTS*W_WIN-1:0]     window;
  logic [SLOTS*8-1:0]         index;
  logic [SLOTS*W_THR-1:0]     threshold;
  logic [SLOTS*W_COL-1:0]     left_x;
  logic [SLOTS*8-1:0]         left_a;
  logic [SLOTS*8-1:0]         left_b;
  logic [SLOTS-1:0]           left_found;
  logic [SLOTS*W_COL-1:0]     right_x;
  logic [SLOTS*8-1:0]         right_a;
  logic [SLOTS*8-1:0]         right_b;
  logic [SLOTS-1:0]           right_found;
  logic [SLOTS*SAMPLES-1:0]   top;
  logic [SLOTS*SAMPLES*8-1:0] previous;
  logic [SLOTS*SAMPLES*8-1:0] current;
  logic [SLOTS*W_COL-1:0]     sample_base;
  logic [SLOTS*W_STEP-1:0]    sample_step;
  logic                       snapshot_clk;

  sce_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      line        <= '0;
      window      <= '0;
      index       <= '0;
      threshold   <= '0;
      left_x      <= '0;
      left_a      <= '0;
      left_b      <= '0;
      left_found  <= '0;
      right_x     <= '0;
      right_a     <= '0;
      right_b     <= '0;
      right_found <= '0;
      top         <= '0;
      previous    <= '0;
      current     <= '0;
      sample_base <= '0;
      sample_step <= '0;
    end else begin
      line        <= close_line;
      window      <= snap_window;
      index       <= snap_index;
      threshold   <= snap_threshold;
      left_x      <= snap_left_x;
      left_a      <= snap_left_a;
      left_b      <= snap_left_b;
      left_found  <= snap_left_found;
      right_x     <= snap_right_x;
      right_a     <= snap_right_a;
      right_b     <= snap_right_b;
      right_found <= snap_right_found;
      top         <= snap_top;
      previous    <= snap_previous;
      current     <= snap_current;
      sample_base <= snap_sample_base;
      sample_step <= snap_sample_step;
    end
  end

  // ==========================================================================
  // Item sequence
  // ==========================================================================

  // Per slot: column row clears, line word, column points, done
  logic [SLOTS*ITEMS-1:0] pending_items;
  logic [1:0]             slot;
  logic [ITEMS-1:0]       slot_items;
  logic [4:0]             item;
  logic                   item_any;
  logic                   issue;
  logic [SLOTS*ITEMS-1:0] load_items;
  logic [WINDOWS-1:0]     late_done;
  logic [WINDOWS-1:0]     late_pick;
  logic                   late_issue;
  logic                   items_clk;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      load_items[s*ITEMS +: 8]        = {8{snap_valid[s] && snap_first[s]}};
      load_items[s*ITEMS + ITEM_LINE] = snap_valid[s];
      for (int c = 0; c < SAMPLES; c++) begin
        load_items[s*ITEMS + 9 + c]   = snap_valid[s] && (snap_top[s*SAMPLES+c] || snap_bottom[s*SAMPLES+c]);
      end
      load_items[s*ITEMS + ITEM_DONE] = snap_valid[s] && snap_last[s];
    end
  end

  assign slot_items = pending_items[slot*ITEMS +: ITEMS];
  assign item_any   = |slot_items;

  always_comb begin
    item = 5'd0;
    for (int k = ITEMS - 1; k >= 0; k--) begin
      if (slot_items[k]) begin
        item = 5'(k);
      end
    end
  end

  assign issue = advance && busy && item_any;

  sce_clock_gate u_items_gate (
    .clk         (clk),
    .enable      (load || issue),
    .test_enable (scan_en),
    .gclk        (items_clk)
  );

  always_ff @(posedge items_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_items <= '0;
    end else if (load) begin
      pending_items <= load_items;
    end else begin
      pending_items[slot*ITEMS + item] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= 2'd0;
    end else if (load) begin
      busy <= 1'b1;
      slot <= 2'd0;
    end else if (advance && busy && !item_any) begin
      busy <= slot != 2'(SLOTS - 1);
      slot <= slot + 2'd1;
    end
  end

  // Lines lost to a short line
  // A line that closes while the previous one is still being issued has no
  // snapshot, so its points are lost. Its done events are kept here and
  // issued afterwards to keep the per-window answers consistent.
  always_comb begin
    late_pick = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (late_done[w]) begin
        late_pick = WINDOWS'(1) << w;
      end
    end
  end

  assign late_issue = advance && !busy && |late_done;

  // Windows whose done event is still to be issued
  always_comb begin
    done_due = late_done;
    for (int s = 0; s < SLOTS; s++) begin
      if (pending_items[s*ITEMS + ITEM_DONE]) begin
        done_due |= WINDOWS'(1) << window[s*W_WIN +: W_WIN];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_done <= '0;
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (late_issue && late_pick[w]) begin
          late_done[w] <= 1'b0;
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (close && busy && snap_valid[s] && snap_last[s] && snap_window[s*W_WIN +: W_WIN] == W_WIN'(w)) begin
            late_done[w] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Item pick
  // ==========================================================================

  // The selected slot fields are registered before the entry arithmetic
  // because slot select, item priority and the fraction operands do not fit
  // one cycle together.
  typedef struct packed {
    logic               valid;
    logic               late;
    logic [4:0]         item;
    logic [W_WIN-1:0]   window;
    logic [7:0]         index;
    logic [W_THR-1:0]   threshold;
    logic [W_LINE-1:0]  line;
    logic               left_found;
    logic [W_COL-1:0]   left_x;
    logic [7:0]         left_a;
    logic [7:0]         left_b;
    logic               right_found;
    logic [W_COL-1:0]   right_x;
    logic [7:0]         right_a;
    logic [7:0]         right_b;
    logic               top;
    logic [2:0]         column;
    logic [7:0]         previous;
    logic [7:0]         current;
    logic [W_COL-1:0]   sample_base;
    logic [W_STEP-1:0]  sample_step;
  } pick_t;

  logic [2:0]             item_column;
  logic [W_WIN-1:0]       late_window;
  logic [SAMPLES-1:0]     slot_top;
  logic [SAMPLES*8-1:0]   slot_previous;
  logic [SAMPLES*8-1:0]   slot_current;
  pick_t            selected;
  pick_t            pick;

  // Slot select ahead of the column select, because the column comes late
  // from the item priority and should drive the narrow mux only.
  assign item_column   = 3'(item - 5'd9);
  assign slot_top      = top[slot*SAMPLES +: SAMPLES];
  assign slot_previous = previous[slot*SAMPLES*8 +: SAMPLES*8];
  assign slot_current  = current[slot*SAMPLES*8 +: SAMPLES*8];

  always_comb begin
    late_window = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (late_pick[w]) begin
        late_window = W_WIN'(w);
      end
    end
  end

  always_comb begin
    selected             = '0;
    selected.valid       = busy ? item_any : |late_done;
    selected.late        = !busy;
    selected.item        = item;
    selected.window      = busy ? window[slot*W_WIN +: W_WIN] : late_window;
    selected.index       = index[slot*8 +: 8];
    selected.threshold   = threshold[slot*W_THR +: W_THR];
    selected.line        = line;
    selected.left_found  = left_found[slot];
    selected.left_x      = left_x[slot*W_COL +: W_COL];
    selected.left_a      = left_a[slot*8 +: 8];
    selected.left_b      = left_b[slot*8 +: 8];
    selected.right_found = right_found[slot];
    selected.right_x     = right_x[slot*W_COL +: W_COL];
    selected.right_a     = right_a[slot*8 +: 8];
    selected.right_b     = right_b[slot*8 +: 8];
    selected.top         = slot_top[item_column];
    selected.column      = item_column;
    selected.previous    = slot_previous[item_column*8 +: 8];
    selected.current     = slot_current[item_column*8 +: 8];
    selected.sample_base = sample_base[slot*W_COL +: W_COL];
    selected.sample_step = sample_step[slot*W_STEP +: W_STEP];
  end

  logic pick_clk;

  sce_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick <= '0;
    end else begin
      pick <= selected;
    end
  end

  // ==========================================================================
  // Item fields
  // ==========================================================================

  logic [W_COL-1:0]  item_sample;
  logic [W_ADDR-1:0] window_row;
  logic [W_LINE-1:0] line_before;
  item_t             entry;

  assign item_sample = pick.sample_base + W_COL'(pick.column) * W_COL'(pick.sample_step);
  assign window_row  = W_ADDR'(pick.window) * W_ADDR'(ROWS_PER_WIN);
  assign line_before = pick.line - W_LINE'(1);

  always_comb begin
    entry = '0;

    // Late done event
    if (pick.valid && pick.late) begin
      entry.valid  = 1'b1;
      entry.done   = 1'b1;
      entry.window = pick.window;
    end

    if (pick.valid && !pick.late) begin
      entry.valid  = 1'b1;
      entry.window = pick.window;
      entry.addr   = window_row + W_ADDR'(COLUMN_ROW);
      entry.bank   = pick.column;
      entry.mask   = 2'b11;

      // Invalid lanes divide 0 by 1 and write zero
      entry.low.divisor  = 8'd1;
      entry.high.divisor = 8'd1;

      if (pick.item < 5'd8) begin
        entry.write = 1'b1;
        entry.bank  = pick.item[2:0];
      end else if (pick.item == 5'(ITEM_LINE)) begin
        entry.write = 1'b1;
        entry.bank  = pick.index[2:0];
        entry.addr  = window_row + W_ADDR'(pick.index[7:3]);

        entry.low.valid     = pick.left_found;
        entry.low.header    = {1'b1, SIDE_LEFT, 1'b0, pick.line};
        entry.low.base      = {pick.left_x - W_COL'(1), 6'd0};
        entry.low.remainder = pick.left_a - pick.threshold;
        entry.low.divisor   = pick.left_a - pick.left_b;

        entry.high.valid     = pick.right_found;
        entry.high.header    = {1'b1, SIDE_RIGHT, 1'b0, pick.line};
        entry.high.base      = {pick.right_x - W_COL'(1), 6'd0};
        entry.high.remainder = pick.threshold - pick.right_a;
        entry.high.divisor   = pick.right_b - pick.right_a;
      end else if (pick.item == 5'(ITEM_DONE)) begin
        entry.done = 1'b1;
      end else if (pick.top) begin
        entry.write         = 1'b1;
        entry.mask          = 2'b01;
        entry.low.valid     = 1'b1;
        entry.low.header    = {1'b1, SIDE_TOP, 1'b0, 2'b00, item_sample};
        entry.low.base      = {line_before, 4'd0};
        entry.low.quarter   = 1'b1;
        entry.low.remainder = pick.previous - pick.threshold;
        entry.low.divisor   = pick.previous - pick.current;
      end else begin
        entry.write          = 1'b1;
        entry.mask           = 2'b10;
        entry.high.valid     = 1'b1;
        entry.high.header    = {1'b1, SIDE_BOTTOM, 1'b0, 2'b00, item_sample};
        entry.high.base      = {line_before, 4'd0};
        entry.high.quarter   = 1'b1;
        entry.high.remainder = pick.threshold - pick.previous;
        entry.high.divisor   = pick.current - pick.previous;
      end

      if (!entry.low.valid) begin
        entry.low.remainder = 8'd0;
        entry.low.divisor   = 8'd1;
      end
      if (!entry.high.valid) begin
        entry.high.remainder = 8'd0;
        entry.high.divisor   = 8'd1;
      end
      entry.low.equal  = entry.low.remainder == entry.low.divisor;
      entry.high.equal = entry.high.remainder == entry.high.divisor;
    end
  end

  // ==========================================================================
  // Fraction pipeline
  // ==========================================================================

  // One quotient bit a stage, floor(64*n/d) for n < d; n == d gives 64
  function automatic lane_t divide_step(lane_t in);
    lane_t      out;
    logic [8:0] shifted;
    out     = in;
    shifted = {in.remainder, 1'b0};
    if (shifted >= {1'b0, in.divisor}) begin
      out.remainder = 8'(shifted - {1'b0, in.divisor});
      out.quotient  = {in.quotient[4:0], 1'b1};
    end else begin
      out.remainder = shifted[7:0];
      out.quotient  = {in.quotient[4:0], 1'b0};
    end
    return out;
  endfunction

  function automatic logic [31:0] point_word(lane_t in);
    logic [6:0]  fraction;
    logic [15:0] position;
    fraction = in.equal ? 7'd64 : {1'b0, in.quotient};
    if (in.quarter) begin
      position = in.base + 16'(fraction[6:2]);
    end else begin
      position = in.base + 16'(fraction);
    end
    return in.valid ? {in.header, position} : 32'd0;
  endfunction

  item_t stage [DIV_STEPS + 1];
  logic  pipe_clk;

  sce_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= DIV_STEPS; k++) begin
        stage[k] <= '0;
      end
    end else begin
      stage[0] <= entry;
      for (int k = 1; k <= DIV_STEPS; k++) begin
        stage[k]      <= stage[k-1];
        stage[k].low  <= divide_step(stage[k-1].low);
        stage[k].high <= divide_step(stage[k-1].high);
      end
    end
  end

  // ==========================================================================
  // Write port and done events
  // ==========================================================================

  item_t last;

  assign last = stage[DIV_STEPS];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid    <= 1'b0;
      wr_bank     <= '0;
      wr_addr     <= '0;
      wr_data     <= '0;
      wr_mask     <= '0;
      done_valid  <= 1'b0;
      done_window <= '0;
    end else begin
      wr_valid    <= last.valid && last.write;
      wr_bank     <= last.bank;
      wr_addr     <= last.addr;
      wr_data     <= {point_word(last.high), point_word(last.low)};
      wr_mask     <= last.mask;
      done_valid  <= last.valid && last.done;
      done_window <= last.window;
    end
  end

  always_comb begin
    idle = !busy && !(|late_done) && !pick.valid && !wr_valid && !done_valid;
    for (int k = 0; k <= DIV_STEPS; k++) begin
      idle = idle && !stage[k].valid;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS

  // Cycles since the last close, for the assertion only. Synthesis leaves
  // it out with the assertions, so it adds nothing to the netlist.
  logic [8:0] close_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_gap <= 9'd256;
    end else if (close) begin
      close_gap <= 9'd1;
    end else if (close_gap != 9'd256) begin
      close_gap <= close_gap + 9'd1;
    end
  end

  // A line of 256 beats closes at least 256 cycles after the line before it,
  // which leaves the writer more time than that line's items need. A shorter
  // line may close while the writer still issues the line before, and its
  // done events then wait in late_done.
  line_work_in_time : assert property (@(posedge clk) disable iff (!rst_n) !(close && busy && close_gap == 9'd256));

`endif

endmodule
