// ============================================================================
// register_monitor.sv    Change and enable counters of ungated registers
// ============================================================================

`timescale 1ps/1ps

`ifndef REGISTER_SOLVER
`define REGISTER_SOLVER u_sweep.u_solver
`endif

`define INGEST sce_tb.dut.u_ingest
`define WRITER sce_tb.dut.u_ingest.u_writer
`define WINDOW sce_tb.dut.u_window_state
`define SCHED  sce_tb.dut.u_sched
`define SWEEP  sce_tb.dut.u_sweep
`define SOLVER sce_tb.dut.`REGISTER_SOLVER
`define CONFIG sce_tb.dut.u_config
`define PARSER sce_tb.dut.u_parser
`define PACKER sce_tb.dut.u_packer
`define LINK   sce_tb.dut.u_link
`define RESET  sce_tb.dut.u_reset

// ----------------------------------------------------------------------------
// One register group
// ----------------------------------------------------------------------------

// Values are read at the rising edge, before the edge's own updates, so the
// change seen at one edge was made by the edge before, under the load and
// gate conditions sampled then. The shadow is the register as it would be
// behind a gate with the proposed enable. It is compared with the register
// in every cycle for the bits in always_used, and for all bits in cycles
// where read is high.
module sce_register_group #(
  parameter string NAME       = "",
  parameter int    WIDTH      = 1,
  parameter bit    HAS_ENABLE = 1'b0
) (
  input logic             clock,
  input logic             reset_n,
  input logic [WIDTH-1:0] value,
  input logic             load,
  input logic             gate,
  input logic             read,
  input logic [WIDTH-1:0] always_used
);

  longint           edges        = 0;
  longint           changes      = 0;
  longint           toggles      = 0;
  longint           loads        = 0;
  longint           opens        = 0;
  longint           outside_load = 0;
  longint           outside_gate = 0;
  longint           reads        = 0;
  longint           mismatches   = 0;
  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] shadow;
  bit               load_before  = 1'b0;
  bit               gate_before  = 1'b0;
  bit               reset_before = 1'b1;
  bit               primed       = 1'b0;

  always @(posedge clock) begin
    edges++;
    if (load) loads++;
    if (gate) opens++;

    // Reset values are loaded without a clock edge
    if (!reset_n || reset_before || !primed) begin
      shadow = value;
    end else begin
      if (gate_before) shadow = value;
      if (value != last) begin
        changes++;
        toggles += $countones(value ^ last);
        if (!load_before) outside_load++;
        if (!gate_before) outside_gate++;
      end
      if (read) reads++;
      if (((shadow ^ value) & (read ? {WIDTH{1'b1}} : always_used)) != '0) mismatches++;
    end

    last         = value;
    load_before  = load;
    gate_before  = gate;
    reset_before = !reset_n;
    primed       = 1'b1;
  end

  final begin
    $display("REGISTERS GROUP %s %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", NAME, WIDTH, edges, changes,
             toggles, HAS_ENABLE, loads, opens, outside_load, outside_gate, reads, mismatches);
  end

endmodule

// ----------------------------------------------------------------------------
// Groups
// ----------------------------------------------------------------------------

module sce_register_monitor;

  localparam int BEAT     = 58;
  localparam int VALID    = 57;
  localparam int PASS_END = 52;

  wire pix      = sce_tb.clk_pix;
  wire host     = sce_tb.clk_host;
  wire pix_rst  = sce_tb.dut.rst_n;
  wire host_rst = sce_tb.dut.rst_host_sync_n;

  longint pix_edges  = 0;
  longint host_edges = 0;

  always @(posedge sce_tb.clk_pix) begin
    pix_edges++;
  end

  always @(posedge sce_tb.clk_host) begin
    host_edges++;
  end

  final begin
    $display("REGISTERS CLOCK clk_pix %0d", pix_edges);
    $display("REGISTERS CLOCK clk_host %0d", host_edges);
  end

  // ==========================================================================
  // Pixel port and beat delay
  // ==========================================================================

  wire port_gate = sce_tb.dut.pix_valid || `INGEST.in_valid;

  sce_register_group #(.NAME("ingest.port_flags"), .WIDTH(4)) u_port_flags (
    .clock (pix), .reset_n (pix_rst),
    .value ({`INGEST.in_valid, `INGEST.in_sop, `INGEST.in_sol, `INGEST.in_eop}),
    .load (1'b1), .gate (port_gate), .read (`INGEST.in_valid), .always_used (4'b1000)
  );

  sce_register_group #(.NAME("ingest.in_data"), .WIDTH(32)) u_in_data (
    .clock (pix), .reset_n (pix_rst), .value (`INGEST.in_data),
    .load (1'b1), .gate (port_gate), .read (`INGEST.in_valid), .always_used ('0)
  );

  // Stage k loads when a beat or a pass end comes in, or leaves
  wire [BEAT-1:0] stage_in [10];
  wire [BEAT-1:0] stage    [10];
  wire            stage_gate [10];

  assign stage_in[0] = `INGEST.entry;
  assign stage[9]    = `INGEST.held;

  for (genvar k = 0; k < 9; k++) begin : gen_delay
    assign stage[k] = `INGEST.delay[k];
    if (k > 0) begin : gen_chain
      assign stage_in[k] = `INGEST.delay[k-1];
    end
  end

  assign stage_in[9] = `INGEST.delay[8];

  for (genvar k = 0; k < 10; k++) begin : gen_stage
    localparam string NAME = k < 7 ? $sformatf("ingest.delay[%0d]", k) :
                             k == 7 ? "ingest.ahead" : k == 8 ? "ingest.beat" : "ingest.held";

    assign stage_gate[k] = stage_in[k][VALID] || stage_in[k][PASS_END] || stage[k][VALID] || stage[k][PASS_END];

    sce_register_group #(.NAME(NAME), .WIDTH(BEAT)) u_group (
      .clock (pix), .reset_n (pix_rst), .value (stage[k]),
      .load (1'b1), .gate (stage_gate[k]), .read (stage[k][VALID]),
      .always_used (BEAT'((1 << VALID) | (1 << PASS_END)))
    );
  end

  sce_register_group #(.NAME("ingest.held_previous"), .WIDTH(8)) u_held_previous (
    .clock (pix), .reset_n (pix_rst), .value (`INGEST.held_previous),
    .load (1'b1), .gate (stage_gate[9]), .read (stage[9][VALID]), .always_used ('0)
  );

  // ==========================================================================
  // Ingest control
  // ==========================================================================

  // Line state follows every beat, while pass and window events are rare
  wire line_gate  = `INGEST.in_valid || `INGEST.held.valid || `INGEST.close;
  wire event_gate = (`INGEST.in_valid && (`INGEST.in_sop || `INGEST.in_eop)) || `INGEST.activate_wait
                 || `INGEST.activate || `INGEST.pass_start || `INGEST.pass_end || `INGEST.pass_event
                 || `INGEST.ends_due != 2'd0 || `INGEST.entry.first || `INGEST.select_start
                 || `INGEST.pick_valid || `INGEST.open_valid;

  sce_register_group #(.NAME("ingest.pass_control"), .WIDTH(12)) u_pass_control (
    .clock (pix), .reset_n (pix_rst),
    .value ({`INGEST.activate, `INGEST.activate_wait, `INGEST.ends_open, `INGEST.ends_ahead,
             `INGEST.pass_start, `INGEST.ends_due, `INGEST.pass_end}),
    .load (1'b1), .gate (event_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("ingest.line_state"), .WIDTH(2), .HAS_ENABLE(1'b1)) u_line_state (
    .clock (pix), .reset_n (pix_rst), .value ({`INGEST.pass_open, `INGEST.line_open}),
    .load (`INGEST.take_sop || `INGEST.eop_end || `INGEST.taken || `INGEST.sol_like),
    .gate (line_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("ingest.close_state"), .WIDTH(3), .HAS_ENABLE(1'b1)) u_close_state (
    .clock (pix), .reset_n (pix_rst),
    .value ({`INGEST.state_open, `INGEST.close_pending, `INGEST.pass_last_pending}),
    .load (`INGEST.held.valid || `INGEST.close), .gate (line_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("ingest.request_valid"), .WIDTH(1), .HAS_ENABLE(1'b1)) u_request_valid (
    .clock (pix), .reset_n (pix_rst), .value (`INGEST.request_valid),
    .load (`INGEST.entry.first || `INGEST.select_start), .gate (event_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("ingest.slot_used"), .WIDTH(4), .HAS_ENABLE(1'b1)) u_slot_used (
    .clock (pix), .reset_n (pix_rst), .value (`INGEST.slot_used),
    .load (`INGEST.select_start || |`INGEST.allocate), .gate (event_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("ingest.open_events"), .WIDTH(7)) u_open_events (
    .clock (pix), .reset_n (pix_rst),
    .value ({`INGEST.open_valid, `INGEST.open_window, `INGEST.open_skip}),
    .load (1'b1), .gate (event_gate), .read (`INGEST.open_valid), .always_used (7'b1000000)
  );

  // ==========================================================================
  // Point writer
  // ==========================================================================

  wire writer_gate = `WRITER.close || `WRITER.busy || |`WRITER.late_done;

  sce_register_group #(.NAME("writer.late_done"), .WIDTH(20)) u_late_done (
    .clock (pix), .reset_n (pix_rst), .value (`WRITER.late_done),
    .load (1'b1), .gate (writer_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("writer.busy_slot"), .WIDTH(3), .HAS_ENABLE(1'b1)) u_busy_slot (
    .clock (pix), .reset_n (pix_rst), .value ({`WRITER.busy, `WRITER.slot}),
    .load (`WRITER.load || (`WRITER.advance && `WRITER.busy && !`WRITER.item_any)),
    .gate (writer_gate), .read (1'b1), .always_used ('1)
  );

  // ==========================================================================
  // Edge slots
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : gen_slot
    wire data_gate = `INGEST.gen_slot[s].u_slot.beat_valid || `INGEST.gen_slot[s].u_slot.line_valid;
    wire line_read = `INGEST.gen_slot[s].u_slot.line_valid;
    wire control_gate = `INGEST.gen_slot[s].u_slot.stage_clear || `INGEST.gen_slot[s].u_slot.stage_write
                     || `INGEST.gen_slot[s].u_slot.stage_valid || `INGEST.gen_slot[s].u_slot.apply_near
                     || `INGEST.gen_slot[s].u_slot.apply_identity || `INGEST.gen_slot[s].u_slot.abandon
                     || `INGEST.gen_slot[s].u_slot.close;

    sce_register_group #(.NAME($sformatf("slot[%0d].hits", s)), .WIDTH(16)) u_hits (
      .clock (pix), .reset_n (pix_rst),
      .value ({`INGEST.gen_slot[s].u_slot.left_hit_q, `INGEST.gen_slot[s].u_slot.right_hit_q,
               `INGEST.gen_slot[s].u_slot.sample_hit_q}),
      .load (1'b1), .gate (data_gate), .read (line_read), .always_used ('0)
    );

    sce_register_group #(.NAME($sformatf("slot[%0d].sample_lane", s)), .WIDTH(16)) u_sample_lane (
      .clock (pix), .reset_n (pix_rst), .value (`INGEST.gen_slot[s].u_slot.sample_lane_q),
      .load (1'b1), .gate (data_gate), .read (line_read), .always_used ('0)
    );

    sce_register_group #(.NAME($sformatf("slot[%0d].found", s)), .WIDTH(2), .HAS_ENABLE(1'b1)) u_found (
      .clock (pix), .reset_n (pix_rst),
      .value ({`INGEST.gen_slot[s].u_slot.snap_left_found, `INGEST.gen_slot[s].u_slot.snap_right_found}),
      .load (line_read), .gate (data_gate), .read (1'b1), .always_used ('1)
    );

    sce_register_group #(.NAME($sformatf("slot[%0d].control", s)), .WIDTH(5)) u_control (
      .clock (pix), .reset_n (pix_rst),
      .value ({`INGEST.gen_slot[s].u_slot.stage_valid, `INGEST.gen_slot[s].u_slot.stage_inflight,
               `INGEST.gen_slot[s].u_slot.apply_near, `INGEST.gen_slot[s].u_slot.apply_identity,
               `INGEST.gen_slot[s].u_slot.active}),
      .load (1'b1), .gate (control_gate), .read (1'b1), .always_used ('1)
    );
  end

  // ==========================================================================
  // Window state and fit queue
  // ==========================================================================

  wire flags_gate = `WINDOW.done_valid || `WINDOW.result_sent || `WINDOW.pass_start
                 || (`WINDOW.open_valid && `WINDOW.open_skip) || `WINDOW.report_sent || `WINDOW.pass_end;
  wire queue_gate = `WINDOW.done_valid || `WINDOW.queue_pop || `WINDOW.head_load
                 || (`WINDOW.fq_valid && `WINDOW.fq_ready);

  sce_register_group #(.NAME("window.pending"), .WIDTH(20)) u_pending (
    .clock (pix), .reset_n (pix_rst), .value (`WINDOW.pending),
    .load (1'b1), .gate (flags_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("window.done_in_pass"), .WIDTH(20)) u_done_in_pass (
    .clock (pix), .reset_n (pix_rst), .value (`WINDOW.done_in_pass),
    .load (1'b1), .gate (flags_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("window.skipped_in_pass"), .WIDTH(20)) u_skipped_in_pass (
    .clock (pix), .reset_n (pix_rst), .value (`WINDOW.skipped_in_pass),
    .load (1'b1), .gate (flags_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("window.overrun_due"), .WIDTH(20)) u_overrun_due (
    .clock (pix), .reset_n (pix_rst), .value (`WINDOW.overrun_due),
    .load (1'b1), .gate (flags_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("window.truncated_due"), .WIDTH(20)) u_truncated_due (
    .clock (pix), .reset_n (pix_rst), .value (`WINDOW.truncated_due),
    .load (1'b1), .gate (flags_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("window.queue"), .WIDTH(100), .HAS_ENABLE(1'b1)) u_queue (
    .clock (pix), .reset_n (pix_rst), .value (`WINDOW.queue_window),
    .load (`WINDOW.done_valid || `WINDOW.queue_pop), .gate (queue_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("window.queue_count"), .WIDTH(5)) u_queue_count (
    .clock (pix), .reset_n (pix_rst), .value (`WINDOW.queue_count),
    .load (1'b1), .gate (queue_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("window.heads"), .WIDTH(2), .HAS_ENABLE(1'b1)) u_heads (
    .clock (pix), .reset_n (pix_rst), .value ({`WINDOW.pick_valid, `WINDOW.fq_valid}),
    .load (`WINDOW.queue_pop || `WINDOW.head_load || `WINDOW.fq_ready),
    .gate (queue_gate), .read (1'b1), .always_used ('1)
  );

  // ==========================================================================
  // Scheduler, banks and return
  // ==========================================================================

  wire sched_gate = `SCHED.sweep_start || |`SCHED.pending || `SCHED.sweep_issued || `SCHED.req_valid[0]
                 || `SCHED.req_valid[1] || `SCHED.wr_valid || |`SCHED.cmd_select;

  sce_register_group #(.NAME("sched.wheel"), .WIDTH(4)) u_wheel (
    .clock (pix), .reset_n (pix_rst), .value (`SCHED.wheel),
    .load (1'b1), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sched.row"), .WIDTH(40), .HAS_ENABLE(1'b1)) u_row (
    .clock (pix), .reset_n (pix_rst),
    .value ({`SCHED.row[7], `SCHED.row[6], `SCHED.row[5], `SCHED.row[4],
             `SCHED.row[3], `SCHED.row[2], `SCHED.row[1], `SCHED.row[0]}),
    .load (`SCHED.sweep_start || |`SCHED.bank_issue), .gate (sched_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sched.pending"), .WIDTH(8)) u_sched_pending (
    .clock (pix), .reset_n (pix_rst), .value (`SCHED.pending),
    .load (1'b1), .gate (sched_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sched.req_valid"), .WIDTH(2)) u_req_valid (
    .clock (pix), .reset_n (pix_rst), .value ({`SCHED.req_valid[1], `SCHED.req_valid[0]}),
    .load (1'b1), .gate (sched_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sched.sweep_issued"), .WIDTH(1)) u_sweep_issued (
    .clock (pix), .reset_n (pix_rst), .value (`SCHED.sweep_issued),
    .load (1'b1), .gate (sched_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sched.cmd_select"), .WIDTH(8)) u_cmd_select (
    .clock (pix), .reset_n (pix_rst), .value (`SCHED.cmd_select),
    .load (1'b1), .gate (sched_gate), .read (1'b1), .always_used ('1)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    wire bank_gate = sce_tb.dut.gen_bank[b].u_bank.read_command || sce_tb.dut.gen_bank[b].u_bank.tag_valid
                  || sce_tb.dut.gen_bank[b].u_bank.rd_valid;

    sce_register_group #(.NAME($sformatf("bank[%0d].tags", b)), .WIDTH(2), .HAS_ENABLE(1'b1)) u_tags (
      .clock (pix), .reset_n (pix_rst), .value (sce_tb.dut.gen_bank[b].u_bank.tag_lane),
      .load (sce_tb.dut.gen_bank[b].u_bank.read_command), .gate (bank_gate), .read (1'b1), .always_used ('1)
    );

    sce_register_group #(.NAME($sformatf("bank[%0d].read", b)), .WIDTH(4)) u_read (
      .clock (pix), .reset_n (pix_rst),
      .value ({sce_tb.dut.gen_bank[b].u_bank.tag_valid, sce_tb.dut.gen_bank[b].u_bank.rd_valid,
               sce_tb.dut.gen_bank[b].u_bank.rd_lane}),
      .load (1'b1), .gate (bank_gate), .read (1'b1), .always_used ('1)
    );
  end

  sce_register_group #(.NAME("return.ret_valid"), .WIDTH(2)) u_ret_valid (
    .clock (pix), .reset_n (pix_rst), .value (sce_tb.dut.u_return.ret_valid),
    .load (1'b1), .gate (|sce_tb.dut.u_return.rd_valid || |sce_tb.dut.u_return.ret_valid), .read (1'b1),
    .always_used ('1)
  );

  // ==========================================================================
  // Fit lanes
  // ==========================================================================

  for (genvar k = 0; k < 2; k++) begin : gen_lane
    wire lane_gate = sce_tb.dut.gen_lane[k].u_lane.sweep_start || sce_tb.dut.gen_lane[k].u_lane.sweep_issued
                  || |sce_tb.dut.gen_lane[k].u_lane.start_delay || |sce_tb.dut.gen_lane[k].u_lane.issued_delay
                  || sce_tb.dut.gen_lane[k].u_lane.ret_valid || sce_tb.dut.gen_lane[k].u_lane.busy;

    sce_register_group #(.NAME($sformatf("lane[%0d].sum_value", k)), .WIDTH(64)) u_sum_value (
      .clock (pix), .reset_n (pix_rst), .value (sce_tb.dut.gen_lane[k].u_lane.sum_value),
      .load (1'b1), .gate (`SWEEP.read_active), .read (`SWEEP.lane_sum_valid), .always_used ('0)
    );

    sce_register_group #(.NAME($sformatf("lane[%0d].delays", k)), .WIDTH(31)) u_delays (
      .clock (pix), .reset_n (pix_rst),
      .value ({sce_tb.dut.gen_lane[k].u_lane.start_delay, sce_tb.dut.gen_lane[k].u_lane.issued_delay}),
      .load (1'b1), .gate (lane_gate), .read (1'b1), .always_used ('1)
    );

    sce_register_group #(.NAME($sformatf("lane[%0d].valids", k)), .WIDTH(14)) u_valids (
      .clock (pix), .reset_n (pix_rst),
      .value ({sce_tb.dut.gen_lane[k].u_lane.high_pending, sce_tb.dut.gen_lane[k].u_lane.point_valid,
               sce_tb.dut.gen_lane[k].u_lane.delta_valid, sce_tb.dut.gen_lane[k].u_lane.offset_valid,
               sce_tb.dut.gen_lane[k].u_lane.slice_valid, sce_tb.dut.gen_lane[k].u_lane.pair_valid,
               sce_tb.dut.gen_lane[k].u_lane.turn_valid, sce_tb.dut.gen_lane[k].u_lane.axis_valid,
               sce_tb.dut.gen_lane[k].u_lane.gap_valid, sce_tb.dut.gen_lane[k].u_lane.pick_valid,
               sce_tb.dut.gen_lane[k].u_lane.side_valid, sce_tb.dut.gen_lane[k].u_lane.partial_valid,
               sce_tb.dut.gen_lane[k].u_lane.fold_valid, sce_tb.dut.gen_lane[k].u_lane.product_valid}),
      .load (1'b1), .gate (lane_gate), .read (1'b1), .always_used ('1)
    );
  end

  // ==========================================================================
  // Sweep sequencing
  // ==========================================================================

  wire collect_gate = `SWEEP.read_start || `SWEEP.collect_busy;
  wire sweep_gate   = |`SWEEP.ctx_take || `SWEEP.engine != 2'd0 || |`SWEEP.ctx_ready || `SWEEP.solve_done
                   || `SWEEP.res_valid || `SWEEP.hold_pending || `SWEEP.hold_count != 4'd0;

  sce_register_group #(.NAME("sweep.collect_loaded"), .WIDTH(6), .HAS_ENABLE(1'b1)) u_collect_loaded (
    .clock (pix), .reset_n (pix_rst), .value ({`SWEEP.read_active, `SWEEP.sum_select, `SWEEP.solve_ctx}),
    .load (`SWEEP.read_start || `SWEEP.read_active), .gate (collect_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sweep.collect_plain"), .WIDTH(11)) u_collect_plain (
    .clock (pix), .reset_n (pix_rst),
    .value ({`SWEEP.lane_sum_valid, `SWEEP.lane_sum_index, `SWEEP.total_valid, `SWEEP.total_index,
             `SWEEP.solve_start}),
    .load (1'b1), .gate (collect_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sweep.hold"), .WIDTH(6), .HAS_ENABLE(1'b1)) u_hold (
    .clock (pix), .reset_n (pix_rst), .value ({`SWEEP.hold_pending, `SWEEP.hold_count, `SWEEP.hold_ctx}),
    .load ((`SWEEP.engine == 2'd2 && `SWEEP.sweep_issued) || `SWEEP.hold_count != 4'd0 || `SWEEP.read_start),
    .gate (sweep_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sweep.contexts"), .WIDTH(12), .HAS_ENABLE(1'b1)) u_contexts (
    .clock (pix), .reset_n (pix_rst),
    .value ({`SWEEP.ctx_state[1], `SWEEP.ctx_state[0], `SWEEP.ctx_iterations[1], `SWEEP.ctx_iterations[0]}),
    .load (|`SWEEP.ctx_take || |`SWEEP.ctx_start || |`SWEEP.ctx_solved || |`SWEEP.ctx_release),
    .gate (sweep_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sweep.engine"), .WIDTH(3)) u_engine (
    .clock (pix), .reset_n (pix_rst), .value ({`SWEEP.engine, `SWEEP.sweep_ctx}),
    .load (1'b1), .gate (sweep_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("sweep.result_ctx"), .WIDTH(1), .HAS_ENABLE(1'b1)) u_result_ctx (
    .clock (pix), .reset_n (pix_rst), .value (`SWEEP.result_ctx),
    .load ((`SWEEP.res_valid && `SWEEP.res_ready) || `SWEEP.finish),
    .gate (sweep_gate), .read (1'b1), .always_used ('1)
  );

  // ==========================================================================
  // Solver
  // ==========================================================================

  // Multiplier stages, each loaded by the valid of the stage before
  sce_register_group #(.NAME("solver.slice_low"), .WIDTH(105)) u_slice_low (
    .clock (pix), .reset_n (pix_rst),
    .value ({`SOLVER.slice_low[4], `SOLVER.slice_low[3], `SOLVER.slice_low[2], `SOLVER.slice_low[1],
             `SOLVER.slice_low[0]}),
    .load (1'b1), .gate (`SOLVER.operand_valid), .read (`SOLVER.slice_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.slice_high"), .WIDTH(95)) u_slice_high (
    .clock (pix), .reset_n (pix_rst),
    .value ({`SOLVER.slice_high[4], `SOLVER.slice_high[3], `SOLVER.slice_high[2], `SOLVER.slice_high[1],
             `SOLVER.slice_high[0]}),
    .load (1'b1), .gate (`SOLVER.operand_valid), .read (`SOLVER.slice_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.slice_target"), .WIDTH(4)) u_slice_target (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.slice_target),
    .load (1'b1), .gate (`SOLVER.operand_valid), .read (`SOLVER.slice_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.partial"), .WIDTH(165)) u_partial (
    .clock (pix), .reset_n (pix_rst),
    .value ({`SOLVER.partial[4], `SOLVER.partial[3], `SOLVER.partial[2], `SOLVER.partial[1],
             `SOLVER.partial[0]}),
    .load (1'b1), .gate (`SOLVER.slice_valid), .read (`SOLVER.partial_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.partial_target"), .WIDTH(4)) u_partial_target (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.partial_target),
    .load (1'b1), .gate (`SOLVER.slice_valid), .read (`SOLVER.partial_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.pair_low"), .WIDTH(39)) u_pair_low (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.pair_low),
    .load (1'b1), .gate (`SOLVER.partial_valid), .read (`SOLVER.pair_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.pair_high"), .WIDTH(39)) u_pair_high (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.pair_high),
    .load (1'b1), .gate (`SOLVER.partial_valid), .read (`SOLVER.pair_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.pair_top"), .WIDTH(33)) u_pair_top (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.pair_top),
    .load (1'b1), .gate (`SOLVER.partial_valid), .read (`SOLVER.pair_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.pair_target"), .WIDTH(4)) u_pair_target (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.pair_target),
    .load (1'b1), .gate (`SOLVER.partial_valid), .read (`SOLVER.pair_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.quad"), .WIDTH(53)) u_quad (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.quad),
    .load (1'b1), .gate (`SOLVER.pair_valid), .read (`SOLVER.quad_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.quad_top"), .WIDTH(33)) u_quad_top (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.quad_top),
    .load (1'b1), .gate (`SOLVER.pair_valid), .read (`SOLVER.quad_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.quad_target"), .WIDTH(4)) u_quad_target (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.quad_target),
    .load (1'b1), .gate (`SOLVER.pair_valid), .read (`SOLVER.quad_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.product"), .WIDTH(53)) u_product (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.product),
    .load (1'b1), .gate (`SOLVER.quad_valid), .read (`SOLVER.product_valid), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.product_target"), .WIDTH(4)) u_product_target (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.product_target),
    .load (1'b1), .gate (`SOLVER.quad_valid), .read (`SOLVER.product_valid), .always_used ('0)
  );

  // Sequence, flags, divider and cordic
  wire solver_gate = `SOLVER.busy || `SOLVER.start || `SOLVER.done;

  sce_register_group #(.NAME("solver.valids"), .WIDTH(6)) u_solver_valids (
    .clock (pix), .reset_n (pix_rst),
    .value ({`SOLVER.operand_valid, `SOLVER.slice_valid, `SOLVER.partial_valid, `SOLVER.pair_valid,
             `SOLVER.quad_valid, `SOLVER.product_valid}),
    .load (1'b1), .gate (solver_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("solver.state"), .WIDTH(5)) u_solver_state (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.state),
    .load (1'b1), .gate (solver_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("solver.flags"), .WIDTH(6)) u_solver_flags (
    .clock (pix), .reset_n (pix_rst), .value ({`SOLVER.done, `SOLVER.stop, `SOLVER.update, `SOLVER.status}),
    .load (1'b1), .gate (solver_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("solver.d3"), .WIDTH(2), .HAS_ENABLE(1'b1)) u_solver_d3 (
    .clock (pix), .reset_n (pix_rst), .value ({`SOLVER.d3_singular, `SOLVER.d3_saturate}),
    .load (`SOLVER.state == 5'd16), .gate (solver_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("solver.few_points"), .WIDTH(1)) u_few_points (
    .clock (pix), .reset_n (pix_rst), .value (`SOLVER.few_points),
    .load (1'b1), .gate (solver_gate), .read (`SOLVER.state == 5'd2), .always_used ('0)
  );

  sce_register_group #(.NAME("solver.divider"), .WIDTH(7)) u_divider (
    .clock (pix), .reset_n (pix_rst),
    .value ({`SOLVER.u_divider.active, `SOLVER.u_divider.count, `SOLVER.u_divider.done}),
    .load (1'b1), .gate (solver_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("solver.cordic"), .WIDTH(5), .HAS_ENABLE(1'b1)) u_cordic (
    .clock (pix), .reset_n (pix_rst), .value ({`SOLVER.u_cordic.active, `SOLVER.u_cordic.step}),
    .load (`SOLVER.u_cordic.start || `SOLVER.u_cordic.active), .gate (solver_gate), .read (1'b1),
    .always_used ('1)
  );

  // ==========================================================================
  // Commands, tables and packets
  // ==========================================================================

  wire command_gate = `PARSER.host_reset_pix || `PARSER.in_valid || `PARSER.cmd_valid
                   || `CONFIG.check_phase != 2'd0 || `CONFIG.stage1_valid || `CONFIG.stage2_valid
                   || `CONFIG.stat_valid || `CONFIG.table_load;
  wire packer_gate  = `PACKER.host_reset_pix || `PACKER.start || `PACKER.out_valid;

  sce_register_group #(.NAME("config.check"), .WIDTH(9)) u_config_check (
    .clock (pix), .reset_n (pix_rst),
    .value ({`CONFIG.check_phase, `CONFIG.check_index, `CONFIG.stage1_valid, `CONFIG.stage2_valid}),
    .load (1'b1), .gate (command_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("config.status"), .WIDTH(2), .HAS_ENABLE(1'b1)) u_config_status (
    .clock (pix), .reset_n (pix_rst), .value ({`CONFIG.stat_valid, `CONFIG.table_waiting}),
    .load (`CONFIG.status_load || `CONFIG.stat_ready || `CONFIG.check_accept || `CONFIG.table_load),
    .gate (command_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("parser.state"), .WIDTH(8), .HAS_ENABLE(1'b1)) u_parser_state (
    .clock (pix), .reset_n (pix_rst),
    .value ({`PARSER.cmd_valid, `PARSER.receiving, `PARSER.word_count, `PARSER.packet_length}),
    .load (`PARSER.host_reset_pix || `PARSER.cmd_valid || (`PARSER.in_take && (`PARSER.in_mark || `PARSER.receiving))),
    .gate (command_gate), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("packer.state"), .WIDTH(15), .HAS_ENABLE(1'b1)) u_packer_state (
    .clock (pix), .reset_n (pix_rst),
    .value ({`PACKER.pixel_reset_due, `PACKER.host_reset_due, `PACKER.out_valid, `PACKER.busy,
             `PACKER.last_word, `PACKER.word_index, `PACKER.source, `PACKER.packet_window}),
    .load (`PACKER.host_reset_pix || `PACKER.start || `PACKER.advance || `PACKER.out_ready),
    .gate (packer_gate), .read (1'b1), .always_used ('1)
  );

  // ==========================================================================
  // Host link and resets
  // ==========================================================================

  sce_register_group #(.NAME("link.host_in_ready"), .WIDTH(1)) u_host_in_ready (
    .clock (host), .reset_n (host_rst), .value (`LINK.host_in_ready),
    .load (1'b1), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("link.host_out_valid"), .WIDTH(1), .HAS_ENABLE(1'b1)) u_host_out_valid (
    .clock (host), .reset_n (host_rst), .value (`LINK.host_out_valid),
    .load (`LINK.pix_reset_host || `LINK.out_fifo_ready), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("link.in_fifo.write"), .WIDTH(10), .HAS_ENABLE(1'b1)) u_in_write (
    .clock (host), .reset_n (host_rst), .value ({`LINK.u_in_fifo.wr_ptr, `LINK.u_in_fifo.wr_gray}),
    .load (`LINK.u_in_fifo.wr_clear || `LINK.u_in_fifo.wr_take), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("link.in_fifo.read"), .WIDTH(10), .HAS_ENABLE(1'b1)) u_in_read (
    .clock (pix), .reset_n (pix_rst), .value ({`LINK.u_in_fifo.rd_ptr, `LINK.u_in_fifo.rd_gray}),
    .load (`LINK.u_in_fifo.rd_clear || `LINK.u_in_fifo.rd_take), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("link.in_fifo.read_sync"), .WIDTH(15)) u_in_read_sync (
    .clock (host), .reset_n (host_rst),
    .value ({`LINK.u_in_fifo.u_rd_gray_sync.stage[0], `LINK.u_in_fifo.u_rd_gray_sync.stage[1],
             `LINK.u_in_fifo.u_rd_gray_sync.stage[2]}),
    .load (1'b1), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("link.in_fifo.write_sync"), .WIDTH(15)) u_in_write_sync (
    .clock (pix), .reset_n (pix_rst),
    .value ({`LINK.u_in_fifo.u_wr_gray_sync.stage[0], `LINK.u_in_fifo.u_wr_gray_sync.stage[1],
             `LINK.u_in_fifo.u_wr_gray_sync.stage[2]}),
    .load (1'b1), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("link.out_fifo.write"), .WIDTH(12), .HAS_ENABLE(1'b1)) u_out_write (
    .clock (pix), .reset_n (pix_rst), .value ({`LINK.u_out_fifo.wr_ptr, `LINK.u_out_fifo.wr_gray}),
    .load (`LINK.u_out_fifo.wr_clear || `LINK.u_out_fifo.wr_take), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("link.out_fifo.read"), .WIDTH(12), .HAS_ENABLE(1'b1)) u_out_read (
    .clock (host), .reset_n (host_rst), .value ({`LINK.u_out_fifo.rd_ptr, `LINK.u_out_fifo.rd_gray}),
    .load (`LINK.u_out_fifo.rd_clear || `LINK.u_out_fifo.rd_take), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("link.out_fifo.read_sync"), .WIDTH(18)) u_out_read_sync (
    .clock (pix), .reset_n (pix_rst),
    .value ({`LINK.u_out_fifo.u_rd_gray_sync.stage[0], `LINK.u_out_fifo.u_rd_gray_sync.stage[1],
             `LINK.u_out_fifo.u_rd_gray_sync.stage[2]}),
    .load (1'b1), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("link.out_fifo.write_sync"), .WIDTH(18)) u_out_write_sync (
    .clock (host), .reset_n (host_rst),
    .value ({`LINK.u_out_fifo.u_wr_gray_sync.stage[0], `LINK.u_out_fifo.u_wr_gray_sync.stage[1],
             `LINK.u_out_fifo.u_wr_gray_sync.stage[2]}),
    .load (1'b1), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  // The reset chains are reset by the raw ports
  sce_register_group #(.NAME("reset.pix"), .WIDTH(4)) u_reset_pix (
    .clock (pix), .reset_n (sce_tb.rst_pix_n),
    .value ({`RESET.u_pix_release.stage[0], `RESET.u_pix_release.stage[1],
             `RESET.u_host_seen_pix.stage[0], `RESET.u_host_seen_pix.stage[1]}),
    .load (1'b1), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

  sce_register_group #(.NAME("reset.host"), .WIDTH(4)) u_reset_host (
    .clock (host), .reset_n (sce_tb.rst_host_n),
    .value ({`RESET.u_host_release.stage[0], `RESET.u_host_release.stage[1],
             `RESET.u_pix_seen_host.stage[0], `RESET.u_pix_seen_host.stage[1]}),
    .load (1'b1), .gate (1'b1), .read (1'b1), .always_used ('1)
  );

endmodule

bind sce_tb sce_register_monitor u_registers ();
