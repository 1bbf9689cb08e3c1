// ============================================================================
// sce_solver.sv    Normal-equation solve, update and stop decision
// ============================================================================

module sce_solver
  import sce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         sum_valid,
  input  logic        [3:0]            sum_index,
  input  logic        [W_SUM-1:0]      sum_value,

  input  logic                         start,
  input  logic signed [W_CENTER-1:0]   fit_cx,
  input  logic signed [W_CENTER-1:0]   fit_cy,
  input  logic signed [W_ANGLE-1:0]    fit_angle,
  input  logic signed [W_TRIG-1:0]     fit_cos,
  input  logic signed [W_TRIG-1:0]     fit_sin,
  input  logic        [3:0]            fit_iterations,
  input  logic        [7:0]            min_points,
  input  logic        [15:0]           step_center,
  input  logic        [11:0]           step_angle,

  output logic                         busy,
  output logic                         done,
  output logic                         stop,
  output logic                         update,
  output logic        [2:0]            status,
  output logic signed [W_CENTER-1:0]   new_cx,
  output logic signed [W_CENTER-1:0]   new_cy,
  output logic signed [W_ANGLE-1:0]    new_angle,
  output logic signed [W_TRIG-1:0]     new_cos,
  output logic signed [W_TRIG-1:0]     new_sin,
  output logic        [W_COUNT-1:0]    nv,
  output logic        [W_COUNT-1:0]    nh,
  output logic        [W_RESIDUAL-1:0] residual
);

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  // Sums of at most 384 points with 18-bit t and 12-bit r: sv and su within
  // 27 bits signed, srv and srh 21, srr 31 unsigned, suu 43 unsigned and sur
  // 38 signed. sa lies in
  // (-384*2^34, 384*2^34] and n3 within 384*2^29, so 45 bits hold both and
  // the divisor needs 43. The means and center steps fit 18 and 19 bits.
  localparam int W_LSUM        = 27;
  localparam int W_RSUM        = 21;
  localparam int W_ESUM        = 31;
  localparam int W_SQSUM       = 43;
  localparam int W_CRSUM       = 38;
  localparam int W_ACC         = 45;
  localparam int W_DIVISOR     = 43;
  localparam int W_MEAN        = 18;
  localparam int W_CENTER_STEP = 19;
  localparam int W_D3          = 17;
  localparam int W_MUL_A       = 27;
  localparam int W_MUL_B       = 26;
  localparam int W_MUL_P       = W_MUL_A + W_MUL_B;
  localparam int MUL_SPLIT     = 14;
  localparam int MUL_SLICE     = 5;
  localparam int MUL_SLICES    = 5;
  localparam int W_MUL_PART    = W_MUL_A + MUL_SLICE + 1;
  localparam int W_MUL_PAIR    = W_MUL_PART + MUL_SLICE + 1;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [4:0] {
    S_IDLE,
    S_CHECK,
    S_RESIDUAL,
    S_RA,
    S_RA_ISSUE,
    S_RB_START,
    S_T1_WAIT,
    S_T1_ISSUE_SV,
    S_T1_ISSUE_SRV,
    S_RB,
    S_RB_ISSUE,
    S_RB_ISSUE_SRH,
    S_T2_WAIT,
    S_T2_ISSUE_SU,
    S_T2_ISSUE_SRH,
    S_SA_WAIT,
    S_SINGULAR_CHECK,
    S_D3_START,
    S_D3,
    S_D3_ISSUE_T1,
    S_D3_ISSUE_T2,
    S_D_WAIT,
    S_CD1_ISSUE,
    S_SD2_ISSUE,
    S_SD1_ISSUE,
    S_CD2_ISSUE,
    S_XY_WAIT,
    S_CLAMP,
    S_FINISH
  } state_t;

  // Multiplier product destinations
  typedef enum logic [3:0] {
    TO_T1,
    TO_E1,
    TO_T2,
    TO_E2,
    TO_SA_SUB,
    TO_N3_ADD,
    TO_N3_SUB,
    TO_D1,
    TO_D2,
    TO_X_SET,
    TO_X_SUB,
    TO_Y_SET,
    TO_Y_ADD
  } target_t;

  state_t state;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Sum capture
  // --------------------------------------------------------------------------

  logic signed [W_LSUM-1:0] sum_sv;
  logic signed [W_RSUM-1:0] sum_srv;
  logic signed [W_LSUM-1:0] sum_su;
  logic signed [W_RSUM-1:0] sum_srh;
  logic        [W_ESUM-1:0] sum_srr;
  logic        [W_SQSUM-1:0] sum_suu;
  logic signed [W_CRSUM-1:0] sum_sur;
  logic signed [W_ACC-1:0]  acc_a;
  logic signed [W_ACC-1:0]  acc_n;

  logic                     capture_count_clk;
  logic                     capture_first_clk;
  logic                     capture_error_clk;
  logic                     capture_count;
  logic                     capture_first;

  assign capture_count = sum_valid && sum_index <= 4'd1;
  assign capture_first = sum_valid && (sum_index == 4'd2 || sum_index == 4'd5
                                    || sum_index == 4'd6 || sum_index == 4'd7
                                    || sum_index == 4'd8 || sum_index == 4'd9);

  sce_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (capture_count),
    .test_enable (scan_en),
    .gclk        (capture_count_clk)
  );

  sce_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (capture_first),
    .test_enable (scan_en),
    .gclk        (capture_first_clk)
  );

  sce_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (sum_valid && sum_index == 4'd10),
    .test_enable (scan_en),
    .gclk        (capture_error_clk)
  );

  always_ff @(posedge capture_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      nv <= '0;
      nh <= '0;
    end else if (sum_index[0]) begin
      nh <= sum_value[W_COUNT-1:0];
    end else begin
      nv <= sum_value[W_COUNT-1:0];
    end
  end

  always_ff @(posedge capture_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_sv  <= '0;
      sum_srv <= '0;
      sum_su  <= '0;
      sum_suu <= '0;
      sum_sur <= '0;
      sum_srh <= '0;
    end else begin
      case (sum_index)
        4'd2:    sum_sv  <= sum_value[W_LSUM-1:0];
        4'd5:    sum_srv <= sum_value[W_RSUM-1:0];
        4'd6:    sum_su  <= sum_value[W_LSUM-1:0];
        4'd7:    sum_suu <= sum_value[W_SQSUM-1:0];
        4'd8:    sum_sur <= sum_value[W_CRSUM-1:0];
        default: sum_srh <= sum_value[W_RSUM-1:0];
      endcase
    end
  end

  always_ff @(posedge capture_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_srr <= '0;
    end else begin
      sum_srr <= sum_value[W_ESUM-1:0];
    end
  end

  // Fewest points on each axis, max(min_points, 1)
  logic [7:0] min_count;
  logic       few_points;
  logic       no_points;

  assign min_count = min_points == 8'd0 ? 8'd1 : min_points;
  assign no_points = nv == '0 && nh == '0;

  // The counts and min_points are steady from the sum read to the end of the
  // solve, so the compare is registered and used a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      few_points <= 1'b0;
    end else begin
      few_points <= nv < W_COUNT'(min_count) || nh < W_COUNT'(min_count);
    end
  end

  // --------------------------------------------------------------------------
  // Fit context
  // --------------------------------------------------------------------------

  // The context is copied at start, so the context select in front of the
  // solver stays out of its arithmetic paths.
  logic                        context_clk;
  logic signed [W_CENTER-1:0]  context_cx;
  logic signed [W_CENTER-1:0]  context_cy;
  logic signed [W_ANGLE-1:0]   context_angle;
  logic signed [W_TRIG-1:0]    context_cos;
  logic signed [W_TRIG-1:0]    context_sin;
  logic        [3:0]           context_iterations;
  logic        [15:0]          context_step_center;
  logic        [11:0]          context_step_angle;

  sce_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_cx          <= '0;
      context_cy          <= '0;
      context_angle       <= '0;
      context_cos         <= '0;
      context_sin         <= '0;
      context_iterations  <= '0;
      context_step_center <= '0;
      context_step_angle  <= '0;
    end else begin
      context_cx          <= fit_cx;
      context_cy          <= fit_cy;
      context_angle       <= fit_angle;
      context_cos         <= fit_cos;
      context_sin         <= fit_sin;
      context_iterations  <= fit_iterations;
      context_step_center <= step_center;
      context_step_angle  <= step_angle;
    end
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  logic                   div_start;
  logic [W_DIVISOR-1:0]   div_high;
  logic [30:0]            div_low;
  logic [W_DIVISOR-1:0]   div_divisor;
  logic [4:0]             div_steps;
  logic                   div_busy;
  logic                   div_done;
  logic [30:0]            div_quotient;
  logic                   div_saturate;
  logic [W_COUNT:0]       point_count;

  assign point_count = nv + nh;

  // The magnitude of n3 is registered while the last n3 product settles, and
  // the saturation compare gets its own cycle, to keep the negation and the
  // 43-bit compare apart from the divider load.
  logic                   magnitude_clk;
  logic [W_DIVISOR-1:0]   n3_magnitude;
  logic                   d3_singular;
  logic                   d3_saturate;

  sce_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (state == S_SA_WAIT),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      n3_magnitude <= '0;
    end else if (acc_n[W_ACC-1]) begin
      n3_magnitude <= W_DIVISOR'(-acc_n);
    end else begin
      n3_magnitude <= W_DIVISOR'(acc_n);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d3_singular <= 1'b0;
      d3_saturate <= 1'b0;
    end else if (state == S_SINGULAR_CHECK) begin
      d3_singular <= acc_a[W_ACC-1] || acc_a == '0;
      d3_saturate <= n3_magnitude >= W_DIVISOR'(acc_a);
    end
  end

  always_comb begin
    div_start    = 1'b0;
    div_saturate = 1'b0;
    div_high    = '0;
    div_low     = '0;
    div_divisor = W_DIVISOR'(point_count);
    div_steps   = 5'd31;
    case (state)
      // residual = srr / (nv + nh), 31 quotient bits
      S_CHECK: begin
        div_start = !no_points;
        div_low   = sum_srr;
      end
      // ra = 2^24 / nv and rb = 2^24 / nh, 25 quotient bits
      S_RESIDUAL: begin
        div_start   = div_done && !few_points;
        div_low     = 31'h4000_0000;
        div_divisor = W_DIVISOR'(nv);
        div_steps   = 5'd25;
      end
      S_RB_START: begin
        div_start   = 1'b1;
        div_low     = 31'h4000_0000;
        div_divisor = W_DIVISOR'(nh);
        div_steps   = 5'd25;
      end
      // d3 = sdiv(n3, sa, 16, 16)
      S_D3_START: begin
        div_start    = !d3_singular;
        div_saturate = d3_saturate;
        div_high     = n3_magnitude;
        div_divisor  = W_DIVISOR'(acc_a);
        div_steps    = 5'd16;
      end
      default: begin
      end
    endcase
  end

  sce_divider #(
    .W_DIVISOR  (W_DIVISOR),
    .W_QUOTIENT (31)
  ) u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (div_start),
    .saturate      (div_saturate),
    .dividend_high (div_high),
    .dividend_low  (div_low),
    .divisor       (div_divisor),
    .steps         (div_steps),
    .busy          (div_busy),
    .done          (div_done),
    .quotient      (div_quotient)
  );

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------

  logic                        mul_issue;
  logic signed [W_MUL_A-1:0]   mul_a_next;
  logic signed [W_MUL_B-1:0]   mul_b_next;
  target_t                     mul_target_next;

  logic signed [W_MEAN-1:0]    mean_v;
  logic signed [W_MEAN-1:0]    mean_rv;
  logic signed [W_MEAN-1:0]    mean_u;
  logic signed [W_MEAN-1:0]    mean_rh;
  logic signed [W_D3-1:0]      step_angle_d3;
  logic signed [W_CENTER_STEP-1:0]    step_d1;
  logic signed [W_CENTER_STEP-1:0]    step_d2;
  logic signed [W_MUL_B-1:0]   reciprocal;

  assign reciprocal = W_MUL_B'({1'b0, div_quotient[24:0]});

  // Subtracted products are issued with a negated first operand, so both
  // accumulators only add. No operand is -2^26, so the negation is exact.
  always_comb begin
    mul_issue       = 1'b0;
    mul_a_next      = '0;
    mul_b_next      = '0;
    mul_target_next = TO_T1;
    case (state)
      S_RA_ISSUE: begin
        mul_issue       = 1'b1;
        mul_a_next      = sum_sv;
        mul_b_next      = reciprocal;
        mul_target_next = TO_T1;
      end
      S_RB_START: begin
        mul_issue       = 1'b1;
        mul_a_next      = W_MUL_A'(sum_srv);
        mul_b_next      = reciprocal;
        mul_target_next = TO_E1;
      end
      S_T1_ISSUE_SV: begin
        mul_issue       = 1'b1;
        mul_a_next      = -sum_sv;
        mul_b_next      = W_MUL_B'(mean_v);
        mul_target_next = TO_SA_SUB;
      end
      S_T1_ISSUE_SRV: begin
        mul_issue       = 1'b1;
        mul_a_next      = W_MUL_A'(sum_srv);
        mul_b_next      = W_MUL_B'(mean_v);
        mul_target_next = TO_N3_ADD;
      end
      S_RB_ISSUE: begin
        mul_issue       = 1'b1;
        mul_a_next      = sum_su;
        mul_b_next      = reciprocal;
        mul_target_next = TO_T2;
      end
      S_RB_ISSUE_SRH: begin
        mul_issue       = 1'b1;
        mul_a_next      = W_MUL_A'(sum_srh);
        mul_b_next      = reciprocal;
        mul_target_next = TO_E2;
      end
      S_T2_ISSUE_SU: begin
        mul_issue       = 1'b1;
        mul_a_next      = -sum_su;
        mul_b_next      = W_MUL_B'(mean_u);
        mul_target_next = TO_SA_SUB;
      end
      S_T2_ISSUE_SRH: begin
        mul_issue       = 1'b1;
        mul_a_next      = -W_MUL_A'(sum_srh);
        mul_b_next      = W_MUL_B'(mean_u);
        mul_target_next = TO_N3_SUB;
      end
      S_D3_ISSUE_T1: begin
        mul_issue       = 1'b1;
        mul_a_next      = W_MUL_A'(mean_v);
        mul_b_next      = W_MUL_B'(step_angle_d3);
        mul_target_next = TO_D1;
      end
      S_D3_ISSUE_T2: begin
        mul_issue       = 1'b1;
        mul_a_next      = W_MUL_A'(mean_u);
        mul_b_next      = W_MUL_B'(step_angle_d3);
        mul_target_next = TO_D2;
      end
      S_CD1_ISSUE: begin
        mul_issue       = 1'b1;
        mul_a_next      = W_MUL_A'(step_d1);
        mul_b_next      = W_MUL_B'(context_cos);
        mul_target_next = TO_X_SET;
      end
      S_SD2_ISSUE: begin
        mul_issue       = 1'b1;
        mul_a_next      = -W_MUL_A'(step_d2);
        mul_b_next      = W_MUL_B'(context_sin);
        mul_target_next = TO_X_SUB;
      end
      S_SD1_ISSUE: begin
        mul_issue       = 1'b1;
        mul_a_next      = W_MUL_A'(step_d1);
        mul_b_next      = W_MUL_B'(context_sin);
        mul_target_next = TO_Y_SET;
      end
      S_CD2_ISSUE: begin
        mul_issue       = 1'b1;
        mul_a_next      = W_MUL_A'(step_d2);
        mul_b_next      = W_MUL_B'(context_cos);
        mul_target_next = TO_Y_ADD;
      end
      default: begin
      end
    endcase
  end

  // Operand registers
  logic                      operand_clk;
  logic                      operand_valid;
  logic signed [W_MUL_A-1:0] operand_a;
  logic signed [W_MUL_B-1:0] operand_b;
  target_t                   operand_target;

  sce_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (mul_issue),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a      <= '0;
      operand_b      <= '0;
      operand_target <= TO_T1;
    end else begin
      operand_a      <= mul_a_next;
      operand_b      <= mul_b_next;
      operand_target <= mul_target_next;
    end
  end

  // Partial products of the low and high bits of a and 5-bit slices of b,
  // the top slice signed
  function automatic logic signed [MUL_SLICE:0] operand_b_slice(input logic signed [W_MUL_B-1:0] operand,
                                                                input int                        index);
    if (index == MUL_SLICES - 1) begin
      return operand[W_MUL_B-1:(MUL_SLICES-1)*MUL_SLICE];
    end
    return {1'b0, operand[index*MUL_SLICE +: MUL_SLICE]};
  endfunction

  logic signed [MUL_SPLIT+MUL_SLICE+1:0]         slice_low [MUL_SLICES];
  logic signed [W_MUL_A-MUL_SPLIT+MUL_SLICE:0]   slice_high [MUL_SLICES];
  logic signed [MUL_SPLIT:0]                     operand_a_low;
  logic signed [W_MUL_A-MUL_SPLIT-1:0]           operand_a_high;
  logic                                          slice_valid;
  target_t                                       slice_target;

  assign operand_a_low  = $signed({1'b0, operand_a[MUL_SPLIT-1:0]});
  assign operand_a_high = operand_a[W_MUL_A-1:MUL_SPLIT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < MUL_SLICES; index++) begin
        slice_low[index]  <= '0;
        slice_high[index] <= '0;
      end
      slice_target <= TO_T1;
    end else begin
      for (int index = 0; index < MUL_SLICES; index++) begin
        slice_low[index]  <= operand_a_low * operand_b_slice(operand_b, index);
        slice_high[index] <= operand_a_high * operand_b_slice(operand_b, index);
      end
      slice_target <= operand_target;
    end
  end

  // Products of a and the slices of b
  logic signed [W_MUL_PART-1:0] partial [MUL_SLICES];
  logic                         partial_valid;
  target_t                      partial_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < MUL_SLICES; index++) begin
        partial[index] <= '0;
      end
      partial_target <= TO_T1;
    end else begin
      for (int index = 0; index < MUL_SLICES; index++) begin
        partial[index] <= W_MUL_PART'(slice_low[index]) + (W_MUL_PART'(slice_high[index]) <<< MUL_SPLIT);
      end
      partial_target <= slice_target;
    end
  end

  // Pairs of slice products, then the pairs, then the top slice
  logic signed [W_MUL_PAIR-1:0] pair_low;
  logic signed [W_MUL_PAIR-1:0] pair_high;
  logic signed [W_MUL_PART-1:0] pair_top;
  logic                         pair_valid;
  target_t                      pair_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low    <= '0;
      pair_high   <= '0;
      pair_top    <= '0;
      pair_target <= TO_T1;
    end else begin
      pair_low    <= W_MUL_PAIR'(partial[0]) + (W_MUL_PAIR'(partial[1]) <<< MUL_SLICE);
      pair_high   <= W_MUL_PAIR'(partial[2]) + (W_MUL_PAIR'(partial[3]) <<< MUL_SLICE);
      pair_top    <= partial[4];
      pair_target <= partial_target;
    end
  end

  logic signed [W_MUL_P-1:0]    quad;
  logic signed [W_MUL_PART-1:0] quad_top;
  logic                         quad_valid;
  target_t                      quad_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad        <= '0;
      quad_top    <= '0;
      quad_target <= TO_T1;
    end else begin
      quad        <= W_MUL_P'(pair_low) + (W_MUL_P'(pair_high) <<< (2 * MUL_SLICE));
      quad_top    <= pair_top;
      quad_target <= pair_target;
    end
  end

  // Product
  logic signed [W_MUL_P-1:0] product;
  logic                      product_valid;
  target_t                   product_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product        <= '0;
      product_target <= TO_T1;
    end else begin
      product        <= quad + (W_MUL_P'(quad_top) <<< (4 * MUL_SLICE));
      product_target <= quad_target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      slice_valid   <= 1'b0;
      partial_valid <= 1'b0;
      pair_valid    <= 1'b0;
      quad_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= mul_issue;
      slice_valid   <= operand_valid;
      partial_valid <= slice_valid;
      pair_valid    <= partial_valid;
      quad_valid    <= pair_valid;
      product_valid <= quad_valid;
    end
  end

  logic mul_busy;

  assign mul_busy = operand_valid || slice_valid || partial_valid || pair_valid || quad_valid || product_valid;

  // --------------------------------------------------------------------------
  // Product write-back
  // --------------------------------------------------------------------------

  logic signed [W_MEAN-1:0] product_mean;
  logic signed [W_CENTER_STEP-1:0] product_step;

  // (p >>> 24) and (p >>> 16), cut to the widths the bounds allow
  assign product_mean = product[24 +: W_MEAN];
  assign product_step = product[16 +: W_CENTER_STEP];

  logic mean_v_clk;
  logic mean_rv_clk;
  logic mean_u_clk;
  logic mean_rh_clk;
  logic step_d1_clk;
  logic step_d2_clk;
  logic acc_a_clk;
  logic acc_n_clk;
  logic acc_a_enable;
  logic acc_n_enable;

  sce_clock_gate u_mean_v_gate (
    .clk         (clk),
    .enable      (product_valid && product_target == TO_T1),
    .test_enable (scan_en),
    .gclk        (mean_v_clk)
  );

  sce_clock_gate u_mean_rv_gate (
    .clk         (clk),
    .enable      (product_valid && product_target == TO_E1),
    .test_enable (scan_en),
    .gclk        (mean_rv_clk)
  );

  sce_clock_gate u_mean_u_gate (
    .clk         (clk),
    .enable      (product_valid && product_target == TO_T2),
    .test_enable (scan_en),
    .gclk        (mean_u_clk)
  );

  sce_clock_gate u_mean_rh_gate (
    .clk         (clk),
    .enable      (product_valid && product_target == TO_E2),
    .test_enable (scan_en),
    .gclk        (mean_rh_clk)
  );

  sce_clock_gate u_step_d1_gate (
    .clk         (clk),
    .enable      (product_valid && product_target == TO_D1),
    .test_enable (scan_en),
    .gclk        (step_d1_clk)
  );

  sce_clock_gate u_step_d2_gate (
    .clk         (clk),
    .enable      (product_valid && product_target == TO_D2),
    .test_enable (scan_en),
    .gclk        (step_d2_clk)
  );

  always_ff @(posedge mean_v_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_v <= '0;
    end else begin
      mean_v <= product_mean;
    end
  end

  always_ff @(posedge mean_rv_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_rv <= '0;
    end else begin
      mean_rv <= product_mean;
    end
  end

  always_ff @(posedge mean_u_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_u <= '0;
    end else begin
      mean_u <= product_mean;
    end
  end

  always_ff @(posedge mean_rh_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_rh <= '0;
    end else begin
      mean_rh <= product_mean;
    end
  end

  always_ff @(posedge step_d1_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_d1 <= '0;
    end else begin
      step_d1 <= W_CENTER_STEP'(mean_rv) + product_step;
    end
  end

  always_ff @(posedge step_d2_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_d2 <= '0;
    end else begin
      step_d2 <= W_CENTER_STEP'(mean_rh) - product_step;
    end
  end

  // acc_a holds svv + suu - sv*t1 - su*t2 (sa), then c*d1 - s*d2
  // acc_n holds sur - svr + t1*srv - t2*srh (n3), then s*d1 + c*d2
  logic capture_a;
  logic capture_n;
  logic pair_add;
  logic product_add_a;
  logic product_add_n;

  assign capture_a     = sum_valid && sum_index == 4'd3;
  assign capture_n     = sum_valid && sum_index == 4'd4;
  assign pair_add      = state == S_CHECK;
  assign product_add_a = product_valid && (product_target == TO_SA_SUB || product_target == TO_X_SUB);
  assign product_add_n = product_valid && (product_target == TO_N3_ADD || product_target == TO_N3_SUB
                      || product_target == TO_Y_ADD);
  assign acc_a_enable  = capture_a || pair_add || product_add_a
                      || (product_valid && product_target == TO_X_SET);
  assign acc_n_enable  = capture_n || pair_add || product_add_n
                      || (product_valid && product_target == TO_Y_SET);

  sce_clock_gate u_acc_a_gate (
    .clk         (clk),
    .enable      (acc_a_enable),
    .test_enable (scan_en),
    .gclk        (acc_a_clk)
  );

  sce_clock_gate u_acc_n_gate (
    .clk         (clk),
    .enable      (acc_n_enable),
    .test_enable (scan_en),
    .gclk        (acc_n_clk)
  );

  logic signed [W_ACC-1:0] sum_wide;
  logic signed [W_ACC-1:0] product_wide;

  // Carry-select add of the upper bits, to halve the accumulator carry
  // chain. The select is written as and-or so that synthesis does not share
  // the two upper adders.
  localparam int ACC_SPLIT = 23;

  function automatic logic [W_ACC-1:0] split_add(input logic [W_ACC-1:0] sum,
                                                 input logic [W_ACC-1:0] addend);
    logic [ACC_SPLIT:0]         low;
    logic [W_ACC-ACC_SPLIT-1:0] high_carry_clear;
    logic [W_ACC-ACC_SPLIT-1:0] high_carry_set;
    logic [W_ACC-ACC_SPLIT-1:0] high;
    low              = {1'b0, sum[ACC_SPLIT-1:0]} + {1'b0, addend[ACC_SPLIT-1:0]};
    high_carry_clear = sum[W_ACC-1:ACC_SPLIT] + addend[W_ACC-1:ACC_SPLIT];
    high_carry_set   = sum[W_ACC-1:ACC_SPLIT] + addend[W_ACC-1:ACC_SPLIT] + 1'b1;
    high             = ({(W_ACC-ACC_SPLIT){low[ACC_SPLIT]}} & high_carry_set)
                     | ({(W_ACC-ACC_SPLIT){!low[ACC_SPLIT]}} & high_carry_clear);
    return {high, low[ACC_SPLIT-1:0]};
  endfunction

  assign sum_wide     = $signed(sum_value[W_ACC-1:0]);
  assign product_wide = W_ACC'(product);

  // svv and svr go straight into the accumulators, and suu and sur are
  // added in S_CHECK from their own registers, so no adder follows the sum
  // bus. The product add comes first, to keep it behind a single mux.
  always_ff @(posedge acc_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_a <= '0;
    end else if (product_add_a) begin
      acc_a <= split_add(acc_a, product_wide);
    end else if (pair_add) begin
      acc_a <= split_add(acc_a, W_ACC'(sum_suu));
    end else if (capture_a) begin
      acc_a <= sum_wide;
    end else begin
      acc_a <= product_wide;
    end
  end

  // sur - svr is formed as ~(svr + ~sur), to do without a carry in
  always_ff @(posedge acc_n_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_n <= '0;
    end else if (product_add_n) begin
      acc_n <= split_add(acc_n, product_wide);
    end else if (pair_add) begin
      acc_n <= ~split_add(acc_n, ~W_ACC'(sum_sur));
    end else if (capture_n) begin
      acc_n <= sum_wide;
    end else begin
      acc_n <= product_wide;
    end
  end

  // --------------------------------------------------------------------------
  // Angle step and cordic
  // --------------------------------------------------------------------------

  logic                      d3_clk;
  logic                      d3_load;
  logic                      n3_negative;

  assign n3_negative = acc_n[W_ACC-1];
  assign d3_load     = state == S_D3 && div_done;

  sce_clock_gate u_d3_gate (
    .clk         (clk),
    .enable      (d3_load),
    .test_enable (scan_en),
    .gclk        (d3_clk)
  );

  always_ff @(posedge d3_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_angle_d3 <= '0;
    end else if (n3_negative) begin
      step_angle_d3 <= -W_D3'({1'b0, div_quotient[15:0]});
    end else begin
      step_angle_d3 <= W_D3'({1'b0, div_quotient[15:0]});
    end
  end

  // theta' = clamp(theta + d3, -32768, 32768)
  localparam logic signed [W_ANGLE:0] ANGLE_LIMIT = 19'sd32768;

  logic signed [W_ANGLE:0]   angle_sum;
  logic signed [W_ANGLE-1:0] angle_clamped;
  logic                      cordic_start;
  logic                      cordic_busy;

  assign angle_sum = (W_ANGLE+1)'(context_angle) + (W_ANGLE+1)'(step_angle_d3);

  always_comb begin
    if (angle_sum < -ANGLE_LIMIT) begin
      angle_clamped = W_ANGLE'(-ANGLE_LIMIT);
    end else if (angle_sum > ANGLE_LIMIT) begin
      angle_clamped = W_ANGLE'(ANGLE_LIMIT);
    end else begin
      angle_clamped = W_ANGLE'(angle_sum);
    end
  end

  assign cordic_start = state == S_D3_ISSUE_T1;

  sce_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (cordic_start),
    .angle   (angle_clamped),
    .busy    (cordic_busy),
    .cosine  (new_cos),
    .sine    (new_sin)
  );

  // --------------------------------------------------------------------------
  // Center update
  // --------------------------------------------------------------------------

  localparam int W_MOVE = W_ACC - 15;

  logic                         move_clk;
  logic signed [W_MOVE:0]       move_x;
  logic signed [W_MOVE:0]       move_y;
  logic signed [W_CENTER-1:0]   clamped_x;
  logic signed [W_CENTER-1:0]   clamped_y;
  logic signed [W_CENTER-1:0]   center_min;
  logic signed [W_CENTER-1:0]   center_max;

  assign center_min = {1'b1, {(W_CENTER-1){1'b0}}};
  assign center_max = {1'b0, {(W_CENTER-1){1'b1}}};

  // The move is loaded in every cycle of S_XY_WAIT. The last of them sees
  // the final accumulators, so the clamp in S_CLAMP starts from a register.
  sce_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (state == S_XY_WAIT),
    .test_enable (scan_en),
    .gclk        (move_clk)
  );

  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      move_x <= '0;
      move_y <= '0;
    end else begin
      move_x <= (W_MOVE+1)'(context_cx) + (W_MOVE+1)'($signed(acc_a[W_ACC-1:15]));
      move_y <= (W_MOVE+1)'(context_cy) + (W_MOVE+1)'($signed(acc_n[W_ACC-1:15]));
    end
  end

  always_comb begin
    if (move_x < (W_MOVE+1)'(center_min)) begin
      clamped_x = center_min;
    end else if (move_x > (W_MOVE+1)'(center_max)) begin
      clamped_x = center_max;
    end else begin
      clamped_x = W_CENTER'(move_x);
    end
    if (move_y < (W_MOVE+1)'(center_min)) begin
      clamped_y = center_min;
    end else if (move_y > (W_MOVE+1)'(center_max)) begin
      clamped_y = center_max;
    end else begin
      clamped_y = W_CENTER'(move_y);
    end
  end

  // --------------------------------------------------------------------------
  // Stop decision
  // --------------------------------------------------------------------------

  logic [W_CENTER_STEP-1:0] d1_magnitude;
  logic [W_CENTER_STEP-1:0] d2_magnitude;
  logic [W_D3-1:0]   d3_magnitude;
  logic              converged;

  assign d1_magnitude = step_d1[W_CENTER_STEP-1] ? -step_d1 : step_d1;
  assign d2_magnitude = step_d2[W_CENTER_STEP-1] ? -step_d2 : step_d2;
  assign d3_magnitude = step_angle_d3[W_D3-1] ? -step_angle_d3 : step_angle_d3;
  assign converged    = d1_magnitude <= W_CENTER_STEP'(context_step_center)
                     && d2_magnitude <= W_CENTER_STEP'(context_step_center)
                     && d3_magnitude <= W_D3'(context_step_angle);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE:           state_next = start ? S_CHECK : S_IDLE;
      S_CHECK:          state_next = S_RESIDUAL;
      S_RESIDUAL:       state_next = div_busy ? S_RESIDUAL : (few_points ? S_FINISH : S_RA);
      S_RA:             state_next = div_done ? S_RA_ISSUE : S_RA;
      S_RA_ISSUE:       state_next = S_RB_START;
      S_RB_START:       state_next = S_T1_WAIT;
      S_T1_WAIT:        state_next = mul_busy ? S_T1_WAIT : S_T1_ISSUE_SV;
      S_T1_ISSUE_SV:    state_next = S_T1_ISSUE_SRV;
      S_T1_ISSUE_SRV:   state_next = S_RB;
      S_RB:             state_next = div_done ? S_RB_ISSUE : S_RB;
      S_RB_ISSUE:       state_next = S_RB_ISSUE_SRH;
      S_RB_ISSUE_SRH:   state_next = S_T2_WAIT;
      S_T2_WAIT:        state_next = mul_busy ? S_T2_WAIT : S_T2_ISSUE_SU;
      S_T2_ISSUE_SU:    state_next = S_T2_ISSUE_SRH;
      S_T2_ISSUE_SRH:   state_next = S_SA_WAIT;
      S_SA_WAIT:        state_next = mul_busy ? S_SA_WAIT : S_SINGULAR_CHECK;
      S_SINGULAR_CHECK: state_next = S_D3_START;
      S_D3_START:       state_next = div_start ? S_D3 : S_FINISH;
      S_D3:             state_next = div_done ? S_D3_ISSUE_T1 : S_D3;
      S_D3_ISSUE_T1:    state_next = S_D3_ISSUE_T2;
      S_D3_ISSUE_T2:    state_next = S_D_WAIT;
      S_D_WAIT:         state_next = mul_busy ? S_D_WAIT : S_CD1_ISSUE;
      S_CD1_ISSUE:      state_next = S_SD2_ISSUE;
      S_SD2_ISSUE:      state_next = S_SD1_ISSUE;
      S_SD1_ISSUE:      state_next = S_CD2_ISSUE;
      S_CD2_ISSUE:      state_next = S_XY_WAIT;
      S_XY_WAIT:        state_next = mul_busy ? S_XY_WAIT : S_CLAMP;
      S_CLAMP:          state_next = S_FINISH;
      S_FINISH:         state_next = cordic_busy ? S_FINISH : S_IDLE;
      default:          state_next = S_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic residual_clk;
  logic residual_load;
  logic result_clk;
  logic result_load;

  assign residual_load = state == S_RESIDUAL && !div_busy;
  assign result_load   = state == S_CLAMP;

  sce_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (residual_load),
    .test_enable (scan_en),
    .gclk        (residual_clk)
  );

  sce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  // An empty sweep leaves the divider idle and gives residual 0
  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (no_points) begin
      residual <= '0;
    end else begin
      residual <= div_quotient;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_cx    <= '0;
      new_cy    <= '0;
      new_angle <= '0;
    end else begin
      new_cx    <= clamped_x;
      new_cy    <= clamped_y;
      new_angle <= angle_clamped;
    end
  end

  // Stop flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done   <= 1'b0;
      stop   <= 1'b0;
      update <= 1'b0;
      status <= RES_CONVERGED;
    end else begin
      done <= 1'b0;
      if (state == S_RESIDUAL && !div_busy && few_points) begin
        stop   <= 1'b1;
        update <= 1'b0;
        status <= RES_FEW_POINTS;
      end else if (state == S_D3_START && !div_start) begin
        stop   <= 1'b1;
        update <= 1'b0;
        status <= RES_SINGULAR;
      end else if (state == S_CLAMP) begin
        stop   <= converged || context_iterations >= 4'(MAX_ITERATIONS);
        update <= 1'b1;
        status <= converged ? RES_CONVERGED : RES_ITER_LIMIT;
      end
      if (state == S_FINISH && !cordic_busy) begin
        done <= 1'b1;
      end
    end
  end

  assign busy = state != S_IDLE;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Cut products must fit the widths of t1, e1, t2, e2, d1 and d2
  always_ff @(posedge clk) begin
    if (rst_n && product_valid) begin
      if (product_target == TO_T1 || product_target == TO_E1 || product_target == TO_T2 || product_target == TO_E2) begin
        assert (product[W_MUL_P-1:24+W_MEAN-1] == '0 || product[W_MUL_P-1:24+W_MEAN-1] == '1);
      end
      if (product_target == TO_D1 || product_target == TO_D2) begin
        assert (product[W_MUL_P-1:16+W_CENTER_STEP-1] == '0 || product[W_MUL_P-1:16+W_CENTER_STEP-1] == '1);
      end
    end
  end

  // Sums arrive only while the solver is idle
  always_ff @(posedge clk) begin
    if (rst_n && (sum_valid || start)) begin
      assert (state == S_IDLE);
    end
  end

endmodule
