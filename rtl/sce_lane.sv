// ============================================================================
// sce_lane.sv    Fit lane: point residuals and sweep sums
// ============================================================================

module sce_lane
  import sce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       sweep_start,
  input  logic                       sweep_issued,
  input  logic signed [W_CENTER-1:0] lane_cx,
  input  logic signed [W_CENTER-1:0] lane_cy,
  input  logic signed [W_TRIG-1:0]   lane_cos,
  input  logic signed [W_TRIG-1:0]   lane_sin,
  input  logic        [W_HALF-1:0]   lane_half_width,
  input  logic        [W_HALF-1:0]   lane_half_height,

  input  logic                       ret_valid,
  input  logic        [W_WORD-1:0]   ret_data,

  output logic                       busy,
  input  logic        [3:0]          sum_select,
  output logic        [W_SUM-1:0]    sum_value
);

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  // X and Y are clamped to 17 bits. With cosine and sine from the cordic,
  // abs(u) and abs(v) stay below 88,927, so 18 bits hold the axes and the
  // gaps. The sum widths cover 384 points of 18-bit t and 12-bit r.
  localparam int W_POINT    = 19;
  localparam int W_DELTA    = 21;
  localparam int W_OFFSET   = 17;
  localparam int W_TURN     = W_TRIG + W_OFFSET;
  localparam int W_ROTATE   = W_TURN + 1;
  localparam int W_AXIS     = 18;
  localparam int W_RESIDUE  = 12;
  localparam int W_SQUARE   = 2 * W_AXIS - 1;
  localparam int W_CROSS    = W_AXIS + W_RESIDUE;
  localparam int W_ERROR    = 2 * W_RESIDUE - 1;
  localparam int W_NSUM     = 9;
  localparam int W_AXIS_SUM = 27;
  localparam int W_RES_SUM  = 21;
  localparam int W_SQ_SUM   = 43;
  localparam int W_CR_SUM   = 38;
  localparam int W_ERR_SUM  = 31;
  localparam int SUM_LOW    = 15;
  localparam int SUM_MID    = 29;
  localparam int TURN_SLICE = 4;
  localparam int W_PART     = W_TRIG + TURN_SLICE + 1;
  localparam int W_PAIR     = W_PART + TURN_SLICE + 1;
  localparam int W_HALF_SUM = W_PAIR + 1;
  localparam int W_SQ_PART  = W_AXIS + 7;
  localparam int W_SQ_FOLD  = W_SQ_PART + 7;

  localparam logic signed [W_OFFSET-1:0] OFFSET_MIN = {1'b1, {(W_OFFSET-1){1'b0}}};
  localparam logic signed [W_OFFSET-1:0] OFFSET_MAX = {1'b0, {(W_OFFSET-1){1'b1}}};
  localparam logic signed [W_AXIS-1:0]   ERROR_MIN  = -18'sd2048;
  localparam logic signed [W_AXIS-1:0]   ERROR_MAX  = 18'sd2047;

  // --------------------------------------------------------------------------
  // Sweep boundaries
  // --------------------------------------------------------------------------

  // The next sweep's first point reaches the delta stage 7 cycles after
  // sweep_start at the earliest, and the last point of a sweep leaves it 6
  // cycles after sweep_issued. Each stage therefore loads its parameters,
  // and each sum group is copied to the holding register, when these
  // boundaries reach it. The parameter bus must hold from sweep_start until
  // the last load, 12 cycles later.
  localparam int CENTER_LOAD  = 5;
  localparam int ROTATE_LOAD  = 7;
  localparam int SIZE_LOAD    = 11;
  localparam int LINEAR_HOLD  = 15;
  localparam int PRODUCT_HOLD = 18;

  logic [SIZE_LOAD:0]    start_delay;
  logic [PRODUCT_HOLD:0] issued_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay  <= '0;
      issued_delay <= '0;
    end else begin
      start_delay  <= {start_delay[SIZE_LOAD-1:0], sweep_start};
      issued_delay <= {issued_delay[PRODUCT_HOLD-1:0], sweep_issued};
    end
  end

  // --------------------------------------------------------------------------
  // Sweep parameters
  // --------------------------------------------------------------------------

  logic                       center_clk;
  logic                       rotate_clk;
  logic                       size_clk;
  logic signed [W_CENTER-1:0] center_x;
  logic signed [W_CENTER-1:0] center_y;
  logic signed [W_TRIG-1:0]   cosine;
  logic signed [W_TRIG-1:0]   sine;
  logic        [W_HALF-1:0]   half_width;
  logic        [W_HALF-1:0]   half_height;

  sce_clock_gate u_center_gate (
    .clk         (clk),
    .enable      (start_delay[CENTER_LOAD]),
    .test_enable (scan_en),
    .gclk        (center_clk)
  );

  sce_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (start_delay[ROTATE_LOAD]),
    .test_enable (scan_en),
    .gclk        (rotate_clk)
  );

  sce_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (start_delay[SIZE_LOAD]),
    .test_enable (scan_en),
    .gclk        (size_clk)
  );

  always_ff @(posedge center_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_x <= '0;
      center_y <= '0;
    end else begin
      center_x <= lane_cx;
      center_y <= lane_cy;
    end
  end

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      cosine <= lane_cos;
      sine   <= lane_sin;
    end
  end

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_width  <= '0;
      half_height <= '0;
    end else begin
      half_width  <= lane_half_width;
      half_height <= lane_half_height;
    end
  end

  // --------------------------------------------------------------------------
  // Point register
  // --------------------------------------------------------------------------

  // The low point is decoded straight from the return register and the high
  // point a cycle later from the held upper half, so the decode mux has its
  // own cycle without adding one to the lane.
  logic        high_clk;
  logic        high_pending;
  logic [31:0] high_word;

  sce_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_word <= '0;
    end else begin
      high_word <= ret_data[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= ret_valid;
    end
  end

  // Decode
  logic [31:0]        point;
  logic [W_POINT-1:0] point_x_next;
  logic [W_POINT-1:0] point_y_next;

  assign point = ret_valid ? ret_data[31:0] : high_word;

  always_comb begin
    if (point[30]) begin
      point_x_next = {1'b0, point[27:16], 6'd0};
      point_y_next = {1'b0, point[15:0], 2'd0};
    end else begin
      point_x_next = {3'd0, point[15:0]};
      point_y_next = {1'b0, point[27:16], 6'd0};
    end
  end

  logic               point_clk;
  logic               point_full;
  logic               point_valid;
  logic [W_POINT-1:0] point_x;
  logic [W_POINT-1:0] point_y;

  sce_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (ret_valid || high_pending),
    .test_enable (scan_en),
    .gclk        (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_x <= '0;
      point_y <= '0;
    end else begin
      point_x <= point_x_next;
      point_y <= point_y_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_full  <= 1'b0;
      point_valid <= 1'b0;
    end else begin
      point_full  <= ret_valid || high_pending;
      point_valid <= (ret_valid || high_pending) && point[31];
    end
  end

  // --------------------------------------------------------------------------
  // Offset from the center
  // --------------------------------------------------------------------------

  logic                      delta_clk;
  logic                      delta_valid;
  logic signed [W_DELTA-1:0] delta_x;
  logic signed [W_DELTA-1:0] delta_y;

  sce_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (point_valid),
    .test_enable (scan_en),
    .gclk        (delta_clk)
  );

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_x <= '0;
      delta_y <= '0;
    end else begin
      delta_x <= $signed({2'b00, point_x}) - W_DELTA'(center_x);
      delta_y <= $signed({2'b00, point_y}) - W_DELTA'(center_y);
    end
  end

  // Clamp, saturating when the bits above the 17-bit result disagree
  logic                       outside_x;
  logic                       outside_y;
  logic                       offset_clk;
  logic                       offset_valid;
  logic signed [W_OFFSET-1:0] offset_x;
  logic signed [W_OFFSET-1:0] offset_y;

  assign outside_x = delta_x[W_DELTA-1:W_OFFSET-1] != '0 && delta_x[W_DELTA-1:W_OFFSET-1] != '1;
  assign outside_y = delta_y[W_DELTA-1:W_OFFSET-1] != '0 && delta_y[W_DELTA-1:W_OFFSET-1] != '1;

  sce_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (delta_valid),
    .test_enable (scan_en),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_x <= '0;
      offset_y <= '0;
    end else begin
      if (!outside_x) begin
        offset_x <= W_OFFSET'(delta_x);
      end else if (delta_x[W_DELTA-1]) begin
        offset_x <= OFFSET_MIN;
      end else begin
        offset_x <= OFFSET_MAX;
      end
      if (!outside_y) begin
        offset_y <= W_OFFSET'(delta_y);
      end else if (delta_y[W_DELTA-1]) begin
        offset_y <= OFFSET_MIN;
      end else begin
        offset_y <= OFFSET_MAX;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  // Partial products over four slices of the offset, the top one signed
  function automatic logic signed [TURN_SLICE:0] offset_slice(input logic signed [W_OFFSET-1:0] offset,
                                                              input int                          index);
    if (index == 3) begin
      return offset[W_OFFSET-1:3*TURN_SLICE];
    end
    return {1'b0, offset[index*TURN_SLICE +: TURN_SLICE]};
  endfunction

  logic                     slice_clk;
  logic                     slice_valid;
  logic signed [W_PART-1:0] cos_x_part [4];
  logic signed [W_PART-1:0] sin_y_part [4];
  logic signed [W_PART-1:0] cos_y_part [4];
  logic signed [W_PART-1:0] sin_x_part [4];

  sce_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .gclk        (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        cos_x_part[index] <= '0;
        sin_y_part[index] <= '0;
        cos_y_part[index] <= '0;
        sin_x_part[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        cos_x_part[index] <= cosine * offset_slice(offset_x, index);
        sin_y_part[index] <= sine * offset_slice(offset_y, index);
        cos_y_part[index] <= cosine * offset_slice(offset_y, index);
        sin_x_part[index] <= sine * offset_slice(offset_x, index);
      end
    end
  end

  // Slice pairs
  logic                     pair_clk;
  logic                     pair_valid;
  logic signed [W_PAIR-1:0] cos_x_pair [2];
  logic signed [W_PAIR-1:0] sin_y_pair [2];
  logic signed [W_PAIR-1:0] cos_y_pair [2];
  logic signed [W_PAIR-1:0] sin_x_pair [2];

  sce_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        cos_x_pair[index] <= '0;
        sin_y_pair[index] <= '0;
        cos_y_pair[index] <= '0;
        sin_x_pair[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        cos_x_pair[index] <= W_PAIR'(cos_x_part[2*index]) + (W_PAIR'(cos_x_part[2*index+1]) <<< TURN_SLICE);
        sin_y_pair[index] <= W_PAIR'(sin_y_part[2*index]) + (W_PAIR'(sin_y_part[2*index+1]) <<< TURN_SLICE);
        cos_y_pair[index] <= W_PAIR'(cos_y_part[2*index]) + (W_PAIR'(cos_y_part[2*index+1]) <<< TURN_SLICE);
        sin_x_pair[index] <= W_PAIR'(sin_x_part[2*index]) + (W_PAIR'(sin_x_part[2*index+1]) <<< TURN_SLICE);
      end
    end
  end

  // Low and high halves of u = c x + s y and v = c y - s x
  logic                         turn_clk;
  logic                         turn_valid;
  logic signed [W_HALF_SUM-1:0] turn_u [2];
  logic signed [W_HALF_SUM-1:0] turn_v [2];

  sce_clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gclk        (turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        turn_u[index] <= '0;
        turn_v[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        turn_u[index] <= W_HALF_SUM'(cos_x_pair[index]) + W_HALF_SUM'(sin_y_pair[index]);
        turn_v[index] <= W_HALF_SUM'(cos_y_pair[index]) - W_HALF_SUM'(sin_x_pair[index]);
      end
    end
  end

  // Axes
  logic signed [W_ROTATE-1:0] rotate_u;
  logic signed [W_ROTATE-1:0] rotate_v;

  assign rotate_u = W_ROTATE'(turn_u[0]) + (W_ROTATE'(turn_u[1]) <<< (2 * TURN_SLICE));
  assign rotate_v = W_ROTATE'(turn_v[0]) + (W_ROTATE'(turn_v[1]) <<< (2 * TURN_SLICE));

  logic                     axis_clk;
  logic                     axis_valid;
  logic signed [W_AXIS-1:0] axis_u;
  logic signed [W_AXIS-1:0] axis_v;

  sce_clock_gate u_axis_gate (
    .clk         (clk),
    .enable      (turn_valid),
    .test_enable (scan_en),
    .gclk        (axis_clk)
  );

  always_ff @(posedge axis_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_u <= '0;
      axis_v <= '0;
    end else begin
      axis_u <= rotate_u[15 +: W_AXIS];
      axis_v <= rotate_v[15 +: W_AXIS];
    end
  end

  // --------------------------------------------------------------------------
  // Distances to the two side pairs
  // --------------------------------------------------------------------------

  // gap = abs(axis) - half, the residual magnitude on that side pair
  logic                     gap_clk;
  logic                     gap_valid;
  logic signed [W_AXIS-1:0] gap_u_axis;
  logic signed [W_AXIS-1:0] gap_v_axis;
  logic signed [W_AXIS-1:0] gap_u;
  logic signed [W_AXIS-1:0] gap_v;

  sce_clock_gate u_gap_gate (
    .clk         (clk),
    .enable      (axis_valid),
    .test_enable (scan_en),
    .gclk        (gap_clk)
  );

  always_ff @(posedge gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_u_axis <= '0;
      gap_v_axis <= '0;
      gap_u      <= '0;
      gap_v      <= '0;
    end else begin
      gap_u_axis <= axis_u;
      gap_v_axis <= axis_v;
      gap_u      <= (axis_u[W_AXIS-1] ? -axis_u : axis_u) - W_AXIS'(half_width);
      gap_v      <= (axis_v[W_AXIS-1] ? -axis_v : axis_v) - W_AXIS'(half_height);
    end
  end

  // --------------------------------------------------------------------------
  // Side choice and clamped residual
  // --------------------------------------------------------------------------

  logic        [W_AXIS-1:0] gap_u_abs;
  logic        [W_AXIS-1:0] gap_v_abs;
  logic                     vertical;
  logic signed [W_AXIS-1:0] error;

  assign gap_u_abs = gap_u[W_AXIS-1] ? -gap_u : gap_u;
  assign gap_v_abs = gap_v[W_AXIS-1] ? -gap_v : gap_v;
  assign vertical  = gap_u_abs <= gap_v_abs;

  always_comb begin
    if (vertical) begin
      error = gap_u_axis[W_AXIS-1] ? -gap_u : gap_u;
    end else begin
      error = gap_v_axis[W_AXIS-1] ? -gap_v : gap_v;
    end
  end

  logic                     pick_clk;
  logic                     pick_valid;
  logic                     pick_vertical;
  logic signed [W_AXIS-1:0] pick_axis;
  logic signed [W_AXIS-1:0] pick_error;

  sce_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (gap_valid),
    .test_enable (scan_en),
    .gclk        (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_vertical <= 1'b0;
      pick_axis     <= '0;
      pick_error    <= '0;
    end else begin
      pick_vertical <= vertical;
      pick_axis     <= vertical ? gap_v_axis : gap_u_axis;
      pick_error    <= error;
    end
  end

  logic                        side_clk;
  logic                        side_valid;
  logic                        side_vertical;
  logic signed [W_AXIS-1:0]    side_axis;
  logic signed [W_RESIDUE-1:0] side_residual;

  sce_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gclk        (side_clk)
  );

  always_ff @(posedge side_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_vertical <= 1'b0;
      side_axis     <= '0;
      side_residual <= '0;
    end else begin
      side_vertical <= pick_vertical;
      side_axis     <= pick_axis;
      if (pick_error < ERROR_MIN) begin
        side_residual <= W_RESIDUE'(ERROR_MIN);
      end else if (pick_error > ERROR_MAX) begin
        side_residual <= W_RESIDUE'(ERROR_MAX);
      end else begin
        side_residual <= W_RESIDUE'(pick_error);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Partial products over slices of the second operand
  logic                        partial_clk;
  logic                        partial_valid;
  logic                        partial_vertical;
  logic signed [W_SQ_PART-1:0] square_part [3];
  logic signed [W_AXIS+6:0]    cross_low;
  logic signed [W_AXIS+5:0]    cross_high;
  logic signed [W_RESIDUE+6:0] error_low;
  logic signed [W_RESIDUE+5:0] error_high;

  sce_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (side_valid),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_vertical <= 1'b0;
      square_part[0]   <= '0;
      square_part[1]   <= '0;
      square_part[2]   <= '0;
      cross_low        <= '0;
      cross_high       <= '0;
      error_low        <= '0;
      error_high       <= '0;
    end else begin
      partial_vertical <= side_vertical;
      square_part[0]   <= side_axis * $signed({1'b0, side_axis[5:0]});
      square_part[1]   <= side_axis * $signed({1'b0, side_axis[11:6]});
      square_part[2]   <= side_axis * $signed(side_axis[W_AXIS-1:12]);
      cross_low        <= side_axis * $signed({1'b0, side_residual[5:0]});
      cross_high       <= side_axis * $signed(side_residual[W_RESIDUE-1:6]);
      error_low        <= side_residual * $signed({1'b0, side_residual[5:0]});
      error_high       <= side_residual * $signed(side_residual[W_RESIDUE-1:6]);
    end
  end

  // Lower square slices, cross and squared residual
  logic                        fold_clk;
  logic                        fold_valid;
  logic                        fold_vertical;
  logic signed [W_SQ_FOLD-1:0] fold_square;
  logic signed [W_SQ_PART-1:0] fold_square_top;
  logic signed [W_CROSS-1:0]   fold_cross;
  logic        [W_ERROR-1:0]   fold_error;

  sce_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gclk        (fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_vertical   <= 1'b0;
      fold_square     <= '0;
      fold_square_top <= '0;
      fold_cross      <= '0;
      fold_error      <= '0;
    end else begin
      fold_vertical   <= partial_vertical;
      fold_square     <= W_SQ_FOLD'(square_part[0]) + (W_SQ_FOLD'(square_part[1]) <<< 6);
      fold_square_top <= square_part[2];
      fold_cross      <= W_CROSS'(W_CROSS'(cross_low) + (W_CROSS'(cross_high) <<< 6));
      fold_error      <= W_ERROR'(W_ERROR'(error_low) + (W_ERROR'(error_high) <<< 6));
    end
  end

  logic                       product_clk;
  logic                       product_valid;
  logic                       product_vertical;
  logic        [W_SQUARE-1:0] product_square;
  logic signed [W_CROSS-1:0]  product_cross;
  logic        [W_ERROR-1:0]  product_error;

  sce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (fold_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_vertical <= 1'b0;
      product_square   <= '0;
      product_cross    <= '0;
      product_error    <= '0;
    end else begin
      product_vertical <= fold_vertical;
      product_square   <= W_SQUARE'(W_SQUARE'(fold_square) + (W_SQUARE'(fold_square_top) <<< 12));
      product_cross    <= fold_cross;
      product_error    <= fold_error;
    end
  end

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid   <= 1'b0;
      offset_valid  <= 1'b0;
      slice_valid   <= 1'b0;
      pair_valid    <= 1'b0;
      turn_valid    <= 1'b0;
      axis_valid    <= 1'b0;
      gap_valid     <= 1'b0;
      pick_valid    <= 1'b0;
      side_valid    <= 1'b0;
      partial_valid <= 1'b0;
      fold_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      delta_valid   <= point_valid;
      offset_valid  <= delta_valid;
      slice_valid   <= offset_valid;
      pair_valid    <= slice_valid;
      turn_valid    <= pair_valid;
      axis_valid    <= turn_valid;
      gap_valid     <= axis_valid;
      pick_valid    <= gap_valid;
      side_valid    <= pick_valid;
      partial_valid <= side_valid;
      fold_valid    <= partial_valid;
      product_valid <= fold_valid;
    end
  end

  assign busy = high_pending || point_full || delta_valid || offset_valid || slice_valid || pair_valid
             || turn_valid || axis_valid || gap_valid || pick_valid || side_valid || partial_valid
             || fold_valid || product_valid;

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // Carry-select add in three blocks, to keep the carry chains of the wide
  // sums short. The selects are written as and-or so that synthesis does not
  // share the upper adders.
  function automatic logic [W_SQ_SUM-1:0] split_add(input logic [W_SQ_SUM-1:0] sum,
                                                    input logic [W_SQ_SUM-1:0] addend);
    logic [SUM_LOW:0]               low;
    logic [SUM_MID-SUM_LOW:0]       mid_carry_clear;
    logic [SUM_MID-SUM_LOW:0]       mid_carry_set;
    logic [SUM_MID-SUM_LOW:0]       mid;
    logic [W_SQ_SUM-SUM_MID-1:0]    high_carry_clear;
    logic [W_SQ_SUM-SUM_MID-1:0]    high_carry_set;
    logic [W_SQ_SUM-SUM_MID-1:0]    high;
    low              = {1'b0, sum[SUM_LOW-1:0]} + {1'b0, addend[SUM_LOW-1:0]};
    mid_carry_clear  = {1'b0, sum[SUM_MID-1:SUM_LOW]} + {1'b0, addend[SUM_MID-1:SUM_LOW]};
    mid_carry_set    = {1'b0, sum[SUM_MID-1:SUM_LOW]} + {1'b0, addend[SUM_MID-1:SUM_LOW]} + 1'b1;
    mid              = ({(SUM_MID-SUM_LOW+1){low[SUM_LOW]}} & mid_carry_set)
                     | ({(SUM_MID-SUM_LOW+1){!low[SUM_LOW]}} & mid_carry_clear);
    high_carry_clear = sum[W_SQ_SUM-1:SUM_MID] + addend[W_SQ_SUM-1:SUM_MID];
    high_carry_set   = sum[W_SQ_SUM-1:SUM_MID] + addend[W_SQ_SUM-1:SUM_MID] + 1'b1;
    high             = ({(W_SQ_SUM-SUM_MID){mid[SUM_MID-SUM_LOW]}} & high_carry_set)
                     | ({(W_SQ_SUM-SUM_MID){!mid[SUM_MID-SUM_LOW]}} & high_carry_clear);
    return {high, mid[SUM_MID-SUM_LOW-1:0], low[SUM_LOW-1:0]};
  endfunction

  // At a hold strobe the finished sums move to the holding register and the
  // accumulator restarts with the point of that cycle, which belongs to the
  // next sweep.
  logic linear_hold;
  logic product_hold;
  logic linear_v_add;
  logic linear_h_add;
  logic square_v_add;
  logic square_h_add;
  logic linear_v_clk;
  logic linear_h_clk;
  logic square_v_clk;
  logic square_h_clk;
  logic error_clk;

  assign linear_hold  = issued_delay[LINEAR_HOLD];
  assign product_hold = issued_delay[PRODUCT_HOLD];
  assign linear_v_add = side_valid && side_vertical;
  assign linear_h_add = side_valid && !side_vertical;
  assign square_v_add = product_valid && product_vertical;
  assign square_h_add = product_valid && !product_vertical;

  sce_clock_gate u_linear_v_gate (
    .clk         (clk),
    .enable      (linear_hold || linear_v_add),
    .test_enable (scan_en),
    .gclk        (linear_v_clk)
  );

  sce_clock_gate u_linear_h_gate (
    .clk         (clk),
    .enable      (linear_hold || linear_h_add),
    .test_enable (scan_en),
    .gclk        (linear_h_clk)
  );

  sce_clock_gate u_square_v_gate (
    .clk         (clk),
    .enable      (product_hold || square_v_add),
    .test_enable (scan_en),
    .gclk        (square_v_clk)
  );

  sce_clock_gate u_square_h_gate (
    .clk         (clk),
    .enable      (product_hold || square_h_add),
    .test_enable (scan_en),
    .gclk        (square_h_clk)
  );

  sce_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (product_hold || product_valid),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  logic        [W_NSUM-1:0]     sum_nv;
  logic        [W_NSUM-1:0]     sum_nh;
  logic signed [W_AXIS_SUM-1:0] sum_sv;
  logic signed [W_RES_SUM-1:0]  sum_srv;
  logic signed [W_AXIS_SUM-1:0] sum_su;
  logic signed [W_RES_SUM-1:0]  sum_srh;
  logic        [W_SQ_SUM-1:0]   sum_svv;
  logic signed [W_CR_SUM-1:0]   sum_svr;
  logic        [W_SQ_SUM-1:0]   sum_suu;
  logic signed [W_CR_SUM-1:0]   sum_sur;
  logic        [W_ERR_SUM-1:0]  sum_srr;

  // Vertical points
  always_ff @(posedge linear_v_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_nv  <= '0;
      sum_sv  <= '0;
      sum_srv <= '0;
    end else if (!linear_v_add) begin
      sum_nv  <= '0;
      sum_sv  <= '0;
      sum_srv <= '0;
    end else if (linear_hold) begin
      sum_nv  <= W_NSUM'(1);
      sum_sv  <= W_AXIS_SUM'(side_axis);
      sum_srv <= W_RES_SUM'(side_residual);
    end else begin
      sum_nv  <= sum_nv + 1'b1;
      sum_sv  <= sum_sv + W_AXIS_SUM'(side_axis);
      sum_srv <= sum_srv + W_RES_SUM'(side_residual);
    end
  end

  // Horizontal points
  always_ff @(posedge linear_h_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_nh  <= '0;
      sum_su  <= '0;
      sum_srh <= '0;
    end else if (!linear_h_add) begin
      sum_nh  <= '0;
      sum_su  <= '0;
      sum_srh <= '0;
    end else if (linear_hold) begin
      sum_nh  <= W_NSUM'(1);
      sum_su  <= W_AXIS_SUM'(side_axis);
      sum_srh <= W_RES_SUM'(side_residual);
    end else begin
      sum_nh  <= sum_nh + 1'b1;
      sum_su  <= sum_su + W_AXIS_SUM'(side_axis);
      sum_srh <= sum_srh + W_RES_SUM'(side_residual);
    end
  end

  // Vertical products
  always_ff @(posedge square_v_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_svv <= '0;
      sum_svr <= '0;
    end else if (!square_v_add) begin
      sum_svv <= '0;
      sum_svr <= '0;
    end else if (product_hold) begin
      sum_svv <= W_SQ_SUM'(product_square);
      sum_svr <= W_CR_SUM'(product_cross);
    end else begin
      sum_svv <= split_add(sum_svv, W_SQ_SUM'(product_square));
      sum_svr <= W_CR_SUM'(split_add(W_SQ_SUM'(sum_svr), W_SQ_SUM'(product_cross)));
    end
  end

  // Horizontal products
  always_ff @(posedge square_h_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_suu <= '0;
      sum_sur <= '0;
    end else if (!square_h_add) begin
      sum_suu <= '0;
      sum_sur <= '0;
    end else if (product_hold) begin
      sum_suu <= W_SQ_SUM'(product_square);
      sum_sur <= W_CR_SUM'(product_cross);
    end else begin
      sum_suu <= split_add(sum_suu, W_SQ_SUM'(product_square));
      sum_sur <= W_CR_SUM'(split_add(W_SQ_SUM'(sum_sur), W_SQ_SUM'(product_cross)));
    end
  end

  // Squared residuals
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_srr <= '0;
    end else if (!product_valid) begin
      sum_srr <= '0;
    end else if (product_hold) begin
      sum_srr <= W_ERR_SUM'(product_error);
    end else begin
      sum_srr <= W_ERR_SUM'(split_add(W_SQ_SUM'(sum_srr), W_SQ_SUM'(product_error)));
    end
  end

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  logic linear_hold_clk;
  logic product_hold_clk;

  sce_clock_gate u_linear_hold_gate (
    .clk         (clk),
    .enable      (linear_hold),
    .test_enable (scan_en),
    .gclk        (linear_hold_clk)
  );

  sce_clock_gate u_product_hold_gate (
    .clk         (clk),
    .enable      (product_hold),
    .test_enable (scan_en),
    .gclk        (product_hold_clk)
  );

  logic        [W_NSUM-1:0]     held_nv;
  logic        [W_NSUM-1:0]     held_nh;
  logic signed [W_AXIS_SUM-1:0] held_sv;
  logic signed [W_RES_SUM-1:0]  held_srv;
  logic signed [W_AXIS_SUM-1:0] held_su;
  logic signed [W_RES_SUM-1:0]  held_srh;
  logic        [W_SQ_SUM-1:0]   held_svv;
  logic signed [W_CR_SUM-1:0]   held_svr;
  logic        [W_SQ_SUM-1:0]   held_suu;
  logic signed [W_CR_SUM-1:0]   held_sur;
  logic        [W_ERR_SUM-1:0]  held_srr;

  always_ff @(posedge linear_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_nv  <= '0;
      held_nh  <= '0;
      held_sv  <= '0;
      held_srv <= '0;
      held_su  <= '0;
      held_srh <= '0;
    end else begin
      held_nv  <= sum_nv;
      held_nh  <= sum_nh;
      held_sv  <= sum_sv;
      held_srv <= sum_srv;
      held_su  <= sum_su;
      held_srh <= sum_srh;
    end
  end

  always_ff @(posedge product_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_svv <= '0;
      held_svr <= '0;
      held_suu <= '0;
      held_sur <= '0;
      held_srr <= '0;
    end else begin
      held_svv <= sum_svv;
      held_svr <= sum_svr;
      held_suu <= sum_suu;
      held_sur <= sum_sur;
      held_srr <= sum_srr;
    end
  end

  // --------------------------------------------------------------------------
  // Sum read
  // --------------------------------------------------------------------------

  logic [W_SUM-1:0] sum_next;

  always_comb begin
    case (sum_select)
      4'd0:    sum_next = W_SUM'(held_nv);
      4'd1:    sum_next = W_SUM'(held_nh);
      4'd2:    sum_next = W_SUM'(held_sv);
      4'd3:    sum_next = W_SUM'(held_svv);
      4'd4:    sum_next = W_SUM'(held_svr);
      4'd5:    sum_next = W_SUM'(held_srv);
      4'd6:    sum_next = W_SUM'(held_su);
      4'd7:    sum_next = W_SUM'(held_suu);
      4'd8:    sum_next = W_SUM'(held_sur);
      4'd9:    sum_next = W_SUM'(held_srh);
      default: sum_next = W_SUM'(held_srr);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_value <= '0;
    end else begin
      sum_value <= sum_next;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // Words come at most every second cycle
      assert (!(ret_valid && high_pending));
      // Parameter loads of one sweep finish before the next sweep_start
      assert (!(sweep_start && |start_delay));
      // Nothing arrives in the gap between two sweeps' words
      assert (!(ret_valid && issued_delay[4]));
      // The rotated axes fit 18 bits
      if (turn_valid) begin
        assert (rotate_u[W_ROTATE-1:15+W_AXIS-1] == '0 || rotate_u[W_ROTATE-1:15+W_AXIS-1] == '1);
        assert (rotate_v[W_ROTATE-1:15+W_AXIS-1] == '0 || rotate_v[W_ROTATE-1:15+W_AXIS-1] == '1);
      end
    end
  end

endmodule
