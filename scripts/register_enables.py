#!/usr/bin/env python3
# ============================================================================
# register_enables.py    Ungated register groups, their enables and savings
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# The register figure is the block's estimate for one clock pin at the
# typical corner. A new gate is kept only when it saves four times the power
# of its own clock pin, which leaves room for the tree that it adds.
REGISTER_UW   = 5.0
GATE_FACTOR   = 4.0
CLOCK_SLEW_NS = 0.1


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each row is one RTL signal group. Its registers are found in the list by
# pattern, and each pattern match names the monitor group that counted them.
# The gate is the proposed clock gate of that monitor group, None where the
# registers must stay on the free clock.

def delay_stage(match):
    stage = 8 - int(match.group(1)) // 58
    if not 0 <= stage <= 6:
        raise Failure(f"delay bit {match.group(1)} is not in delay[0..6]")
    return f"ingest.delay[{stage}]"


STAGE_RISK = ("pixel beats keep it open 92% of this run; data bits go stale while valid is low, "
              "which is safe because every reader qualifies them with valid")
SOLVER_STAGE_RISK = "stage data go stale while valid is low; every use is qualified by valid and target"
NEVER_CHANGES = "never changes in this run, so a stuck-at-0 enable passes it too"
SYNC_RISK = "must stay ungated: clock-crossing synchronizer"
POINTER_RISK = "must stay ungated: async FIFO gray pointer"


def row(key, label, clock, pattern, instance, where, load, gate, risk, reason=None):
    return dict(key=key, label=label, clock=clock, pattern=re.compile(pattern), instance=instance,
                where=where, load=load, gate=gate, risk=risk, reason=reason)


ROWS = [
    # Pixel port and beat delay
    row("ingest.delay", "u_ingest delay[0..6]", "clk_pix", r"u_ingest/delay\[(\d+)\]", delay_stage,
        [("rtl/sce_ingest.sv", 450, "delay[0] <= entry;")], "shift, q <= d every cycle",
        "ingest.stage[{stage}]", STAGE_RISK),
    row("ingest.ahead", "u_ingest delay[7] (ahead)", "clk_pix", r"u_ingest/ahead\[\d+\]", "ingest.ahead",
        [("rtl/sce_ingest.sv", 466, "assign ahead = delay[DELAY-2];")], "shift, q <= d every cycle",
        "ingest.stage[7]", STAGE_RISK),
    row("ingest.beat", "u_ingest delay[8] (beat)", "clk_pix", r"u_ingest/beat\[\d+\]", "ingest.beat",
        [("rtl/sce_ingest.sv", 467, "assign beat  = delay[DELAY-1];")], "shift, q <= d every cycle",
        "ingest.stage[8]", STAGE_RISK),
    row("ingest.held", "u_ingest held", "clk_pix", r"u_ingest/held\[\d+\]", "ingest.held",
        [("rtl/sce_ingest.sv", 492, "held          <= beat;")], "q <= d every cycle",
        "ingest.stage[9]", STAGE_RISK),
    row("ingest.held_previous", "u_ingest held_previous", "clk_pix", r"u_ingest/held_previous\[\d+\]",
        "ingest.held_previous", [("rtl/sce_ingest.sv", 493, "held_previous <= beat_previous;")],
        "q <= d every cycle", "ingest.stage[9]", "read only with held.valid; shares the held gate"),
    row("ingest.in_data", "u_ingest in_data", "clk_pix", r"u_ingest/in_data\[\d+\]", "ingest.in_data",
        [("rtl/sce_ingest.sv", 86, "in_data  <= pix_data;")], "port register, q <= d every cycle",
        "ingest.port", "enable straight from the pix_valid port (ICG setup against the input delay)"),
    row("ingest.port_flags", "u_ingest in_valid, in_sop, in_sol, in_eop", "clk_pix",
        r"u_ingest/in_(?:valid|sop|sol|eop)", "ingest.port_flags",
        [("rtl/sce_ingest.sv", 82, "in_valid <= pix_valid;")], "port register, q <= d every cycle",
        "ingest.port", "enable straight from the pix_valid port (ICG setup against the input delay)"),

    # Ingest control
    row("ingest.pass_control", "u_ingest activate, activate_wait, ends_open, ends_ahead, pass_start, ends_due, pass_end",
        "clk_pix", r"u_ingest/(?:activate|activate_wait|ends_open\[\d+\]|ends_ahead\[\d+\]|pass_start|ends_due\[\d+\]|pass_end)",
        "ingest.pass_control",
        [("rtl/sce_ingest.sv", 209, "ends_open     <= ends_open - 3'(pass_end)"),
         ("rtl/sce_ingest.sv", 686, "ends_due <= ends_due + 2'(pass_event)")],
        "counters and pulses, q <= f(q) every cycle", "ingest.events",
        "enable ORs 11 terms, two of them combinational from the port registers"),
    row("ingest.line_state", "u_ingest pass_open, line_open", "clk_pix", r"u_ingest/(?:pass_open|line_open)",
        "ingest.line_state",
        [("rtl/sce_ingest.sv", 146, "pass_open <= !in_eop;"), ("rtl/sce_ingest.sv", 151, "line_open <= !entry.last;")],
        "if (take_sop | eop_end | taken | sol_like)", "ingest.line", "loads with every beat"),
    row("ingest.close_state", "u_ingest state_open, close_pending, pass_last_pending", "clk_pix",
        r"u_ingest/(?:state_open|close_pending|pass_last_pending)", "ingest.close_state",
        [("rtl/sce_ingest.sv", 519, "end else if (held.valid) begin")], "if (held.valid | close)",
        "ingest.line", "loads with every beat"),
    row("ingest.request_valid", "u_ingest request_valid", "clk_pix", r"u_ingest/request_valid",
        "ingest.request_valid", [("rtl/sce_ingest.sv", 262, "end else if (entry.first) begin")],
        "if (entry.first | select_start)", "ingest.events", "exact; shares the ingest event gate"),
    row("ingest.slot_used", "u_ingest slot_used", "clk_pix", r"u_ingest/slot_used\[\d+\]", "ingest.slot_used",
        [("rtl/sce_ingest.sv", 397, "if (select_start && (request_pass || slot_line_hi[s] < request_line)) begin")],
        "if (select_start & ... | allocate[s])", "ingest.events", "exact; shares the ingest event gate"),
    row("ingest.open_events", "u_ingest open_valid, open_window, open_skip", "clk_pix",
        r"u_ingest/(?:open_valid|open_window\[\d+\]|open_skip)", "ingest.open_events",
        [("rtl/sce_ingest.sv", 432, "open_valid  <= pick_valid;")], "q <= d every cycle", "ingest.events",
        "open_window and open_skip are read only with open_valid"),

    # Point writer
    row("writer.late_done", "u_writer late_done", "clk_pix", r"u_ingest/u_writer/late_done\[\d+\]",
        "writer.late_done", [("rtl/sce_point_writer.sv", 252, "late_done[w] <= 1'b1;")],
        "set and clear terms, q <= f(q) every cycle", "writer",
        "set needs close while busy, which line_work_in_time rules out; " + NEVER_CHANGES),
    row("writer.busy_slot", "u_writer busy, slot", "clk_pix", r"u_ingest/u_writer/(?:busy|slot\[\d+\])",
        "writer.busy_slot", [("rtl/sce_point_writer.sv", 218, "end else if (load) begin")],
        "if (load | advance & busy & !item_any)", "writer", "exact; busy feeds the writer's idle"),

    # Edge slots
    row("slot.hits", "gen_slot[*] left_hit_q, right_hit_q, sample_hit_q", "clk_pix",
        r"u_ingest/gen_slot\[(\d)\]\.u_slot/(?:left_hit_q|right_hit_q|sample_hit_q)\[\d+\]", "slot[{0}].hits",
        [("rtl/sce_edge_slot.sv", 240, "left_hit_q    <= left_hit;")], "q <= d every cycle (d has beat_valid)",
        "slot.data[{0}]", "read only with line_valid; holds stale hits while no beat"),
    row("slot.sample_lane", "gen_slot[*] sample_lane_q", "clk_pix",
        r"u_ingest/gen_slot\[(\d)\]\.u_slot/sample_lane_q\[\d+\]", "slot[{0}].sample_lane",
        [("rtl/sce_edge_slot.sv", 243, "sample_lane_q <= sample_lane;")], "q <= d every cycle",
        "slot.data[{0}]", "read only with line_valid"),
    row("slot.found", "gen_slot[*] snap_left_found, snap_right_found", "clk_pix",
        r"u_ingest/gen_slot\[(\d)\]\.u_slot/snap_(?:left|right)_found", "slot[{0}].found",
        [("rtl/sce_edge_slot.sv", 406, "end else if (line_valid && line_begin) begin")], "if (line_valid)",
        "slot.data[{0}]", "exact"),
    row("slot.control", "gen_slot[*] stage_valid, stage_inflight, apply_near, apply_identity, active", "clk_pix",
        r"u_ingest/gen_slot\[(\d)\]\.u_slot/(?:stage_valid|stage_inflight|apply_near|apply_identity|snap_valid)",
        "slot[{0}].control",
        [("rtl/sce_edge_slot.sv", 146, "apply_near     <= apply_config;"),
         ("rtl/sce_edge_slot.sv", 290, "end else if (load_identity) begin")],
        "pulses q <= d; flags if (clear | write | apply | close)", "slot.control[{0}]",
        "exact; four small gates, one a slot"),

    # Window state and fit queue
    row("window.pending", "u_window_state pending", "clk_pix", r"u_window_state/pending\[\d+\]", "window.pending",
        [("rtl/sce_window_state.sv", 94, "pending         <= (pending & ~result_hit) | done_hit;")],
        "set and clear terms, q <= f(q) every cycle", "window.flags",
        "exact; read by the ingest pick and the packer's report logic every cycle"),
    row("window.done_in_pass", "u_window_state done_in_pass", "clk_pix", r"u_window_state/done_in_pass\[\d+\]",
        "window.done_in_pass", [("rtl/sce_window_state.sv", 95, "done_in_pass    <= (pass_start ? '0 : done_in_pass) | done_hit;")],
        "set and clear terms, q <= f(q) every cycle", "window.flags", "exact"),
    row("window.skipped_in_pass", "u_window_state skipped_in_pass", "clk_pix",
        r"u_window_state/skipped_in_pass\[\d+\]", "window.skipped_in_pass",
        [("rtl/sce_window_state.sv", 96, "skipped_in_pass <= (pass_start ? '0 : skipped_in_pass) | skip_hit;")],
        "set and clear terms, q <= f(q) every cycle", "window.flags", "exact; " + NEVER_CHANGES),
    row("window.overrun_due", "u_window_state overrun_due", "clk_pix", r"u_window_state/overrun_due\[\d+\]",
        "window.overrun_due", [("rtl/sce_window_state.sv", 97, "overrun_due     <= (overrun_due & ~(report_hit & report_kind)) | skip_hit;")],
        "set and clear terms, q <= f(q) every cycle", "window.flags", "exact; " + NEVER_CHANGES),
    row("window.truncated_due", "u_window_state truncated_due", "clk_pix", r"u_window_state/truncated_due\[\d+\]",
        "window.truncated_due", [("rtl/sce_window_state.sv", 98, "truncated_due   <= (truncated_due & ~(report_hit & ~report_kind)) | truncate_hit;")],
        "set and clear terms, q <= f(q) every cycle", "window.flags", "exact; " + NEVER_CHANGES),
    row("window.queue", "u_window_state gen_queue[*].entry", "clk_pix",
        r"u_window_state/gen_queue\[\d+\]\.(?:entry|shifted)\[\d+\]", "window.queue",
        [("rtl/sce_window_state.sv", 228, "end else if (done_valid && queue_tail == W_WIN'(i)) begin")],
        "if (done_valid & tail == i | queue_pop)", "window.queue",
        "exact"),
    row("window.queue_count", "u_window_state queue_count", "clk_pix", r"u_window_state/queue_count\[\d+\]",
        "window.queue_count", [("rtl/sce_window_state.sv", 211, "queue_count <= queue_tail + W_WIN'(done_valid);")],
        "q <= f(q) every cycle", "window.queue", "exact"),
    row("window.heads", "u_window_state pick_valid, fq_valid", "clk_pix",
        r"u_window_state/(?:pick_valid|fq_valid)", "window.heads",
        [("rtl/sce_window_state.sv", 249, "end else if (queue_pop) begin"),
         ("rtl/sce_window_state.sv", 284, "end else if (head_load) begin")],
        "if (queue_pop | head_load), if (head_load | fq_ready)", "window.queue",
        "exact; fq_ready comes from the sweep's context states"),

    # Scheduler, banks and return
    row("sched.wheel", "u_sched wheel", "clk_pix", r"u_sched/wheel\[\d+\]", "sched.wheel",
        [("rtl/sce_sched.sv", 50, "wheel <= wheel + 4'd1;")], "free-running counter", None,
        "the lane-to-bank phase of every sweep follows it", "changes every cycle"),
    row("sched.row", "u_sched row", "clk_pix", r"u_sched/row\[\d+\]", "sched.row",
        [("rtl/sce_sched.sv", 180, "end else if (bank_issue[b] && row[b] != 5'(COLUMN_ROW)) begin")],
        "if (sweep_start | bank_issue[b])", "sched", "exact"),
    row("sched.pending", "u_sched pending", "clk_pix", r"u_sched/pending\[\d+\]", "sched.pending",
        [("rtl/sce_sched.sv", 177, "pending[b] <= pending_next[b];")], "q <= f(q) every cycle", "sched", "exact"),
    row("sched.req_valid", "u_sched req_valid", "clk_pix", r"u_sched/req_valid\[\d+\]", "sched.req_valid",
        [("rtl/sce_sched.sv", 110, "req_valid[k] <= lane_issue[k];")], "q <= d every cycle", "sched", "exact"),
    row("sched.sweep_issued", "u_sched sweep_issued", "clk_pix", r"u_sched/sweep_issued", "sched.sweep_issued",
        [("rtl/sce_sched.sv", 192, "sweep_issued <= (|pending) & ~(|pending_next);")], "q <= d every cycle",
        "sched", "exact"),
    row("sched.cmd_select", "u_sched cmd_select", "clk_pix", r"u_sched/cmd_select\[\d+\]", "sched.cmd_select",
        [("rtl/sce_sched.sv", 251, "cmd_select[b] <= command_load;")], "q <= d every cycle", "sched",
        "drives the SRAM A_MEN pins, whose clock taps lead by 0.5 ns: SRAM input setup and hold to recheck"),
    row("bank.tags", "gen_bank[*] tag_lane", "clk_pix", r"gen_bank\[(\d)\]\.u_bank/tag_lane\[\d+\]",
        "bank[{0}].tags", [("rtl/sce_bank.sv", 48, "if (read_command) begin")], "if (read_command)",
        "bank[{0}]", "exact; one gate a bank, as the banks lie far apart"),
    row("bank.read", "gen_bank[*] tag_valid, rd_valid, rd_lane", "clk_pix",
        r"gen_bank\[(\d)\]\.u_bank/(?:tag_valid|rd_valid|rd_lane\[\d+\])", "bank[{0}].read",
        [("rtl/sce_bank.sv", 47, "tag_valid <= read_command;"), ("rtl/sce_bank.sv", 60, "rd_valid <= tag_valid;")],
        "q <= d every cycle", "bank[{0}]", "exact; one gate a bank"),
    row("return.ret_valid", "u_return ret_valid", "clk_pix", r"u_return/ret_valid\[\d+\]", "return.ret_valid",
        [("rtl/sce_return.sv", 42, "ret_valid[k] <= any_hit;")], "q <= d every cycle", "return",
        "two registers"),

    # Fit lanes
    row("lane.sum_value", "gen_lane[*] sum_value", "clk_pix", r"gen_lane\[(\d)\]\.u_lane/sum_value\[\d+\]",
        "lane[{0}].sum_value", [("rtl/sce_lane.sv", 974, "sum_value <= sum_next;")], "q <= d every cycle",
        "lane.sum[{0}]",
        "needs read_active as a new lane port; holds its last select between reads, read only with lane_sum_valid"),
    row("lane.delays", "gen_lane[*] start_delay, issued_delay", "clk_pix",
        r"gen_lane\[(\d)\]\.u_lane/(?:start_delay|issued_delay)\[\d+\]", "lane[{0}].delays",
        [("rtl/sce_lane.sv", 90, "start_delay  <= {start_delay[SIZE_LOAD-1:0], sweep_start};")],
        "shift of a pulse every cycle", "lane[{0}]", "exact; identical in both lanes, so one copy could go"),
    row("lane.valids", "gen_lane[*] high_pending, point_valid and the 12 stage valids", "clk_pix",
        r"gen_lane\[(\d)\]\.u_lane/(?:high_pending|point_valid|delta_valid|offset_valid|slice_valid|pair_valid"
        r"|turn_valid|axis_valid|gap_valid|pick_valid|side_valid|partial_valid|fold_valid|product_valid)",
        "lane[{0}].valids", [("rtl/sce_lane.sv", 676, "delta_valid   <= point_valid;")], "q <= d every cycle",
        "lane[{0}]", "exact; enable uses busy, an OR of 14 valids that synthesis now removes"),

    # Sweep sequencing
    row("sweep.collect_loaded", "u_sweep read_active, sum_select, solve_ctx", "clk_pix",
        r"u_sweep/(?:read_active|sum_select\[\d+\]|solve_ctx)", "sweep.collect_loaded",
        [("rtl/sce_sweep.sv", 404, "end else if (read_start) begin")], "if (read_start | read_active)",
        "sweep.collect", "exact; read_start is combinational (hold_count, solver_busy)"),
    row("sweep.collect_plain", "u_sweep lane_sum_valid, lane_sum_index, total_valid, total_index, solve_start",
        "clk_pix", r"u_sweep/(?:lane_sum_valid|lane_sum_index\[\d+\]|total_valid|total_index\[\d+\]|solve_start)",
        "sweep.collect_plain", [("rtl/sce_sweep.sv", 453, "lane_sum_valid <= read_active;")],
        "q <= d every cycle", "sweep.collect", "exact"),
    row("sweep.hold", "u_sweep hold_pending, hold_count, hold_ctx", "clk_pix",
        r"u_sweep/(?:hold_pending|hold_count\[\d+\]|hold_ctx)", "sweep.hold",
        [("rtl/sce_sweep.sv", 361, "end else if (engine == E_ISSUE && sweep_issued) begin")],
        "if (issue | hold_count != 0 | read_start)", "sweep.control", "exact"),
    row("sweep.contexts", "u_sweep ctx_state, ctx_iterations", "clk_pix",
        r"u_sweep/(?:ctx_state|ctx_iterations)\[\d+\]", "sweep.contexts",
        [("rtl/sce_sweep.sv", 281, "if (ctx_take[k]) begin")], "if (take | start | solved | release)",
        "sweep.control", "exact; open while a context waits READY"),
    row("sweep.engine", "u_sweep engine, sweep_ctx", "clk_pix", r"u_sweep/(?:engine\[\d+\]|sweep_ctx)",
        "sweep.engine", [("rtl/sce_sweep.sv", 336, "case (engine)")], "state machine, every cycle",
        "sweep.control", "exact"),
    row("sweep.result_ctx", "u_sweep result_ctx", "clk_pix", r"u_sweep/result_ctx", "sweep.result_ctx",
        [("rtl/sce_sweep.sv", 511, "if (res_valid && res_ready) begin")], "if (res_valid & res_ready | finish)",
        "sweep.control", "exact"),

    # Solver multiplier
    row("solver.slice_low", "u_solver slice_low", "clk_pix", r"u_sweep/u_solver/slice_low\[\d+\]",
        "solver.slice_low", [("rtl/sce_solver.sv", 555, "slice_low[index]  <= operand_a_low * operand_b_slice(operand_b, index);")],
        "q <= d every cycle", "solver.slice", SOLVER_STAGE_RISK),
    row("solver.slice_high", "u_solver slice_high", "clk_pix", r"u_sweep/u_solver/slice_high\[\d+\]",
        "solver.slice_high", [("rtl/sce_solver.sv", 556, "slice_high[index] <= operand_a_high * operand_b_slice(operand_b, index);")],
        "q <= d every cycle", "solver.slice", SOLVER_STAGE_RISK),
    row("solver.partial", "u_solver partial", "clk_pix", r"u_sweep/u_solver/partial\[\d+\]", "solver.partial",
        [("rtl/sce_solver.sv", 575, "partial[index] <= W_MUL_PART'(slice_low[index])")], "q <= d every cycle",
        "solver.partial", SOLVER_STAGE_RISK),
    row("solver.pair_low", "u_solver pair_low", "clk_pix", r"u_sweep/u_solver/pair_low\[\d+\]", "solver.pair_low",
        [("rtl/sce_solver.sv", 595, "pair_low    <= W_MUL_PAIR'(partial[0])")], "q <= d every cycle",
        "solver.pair", SOLVER_STAGE_RISK),
    row("solver.pair_high", "u_solver pair_high", "clk_pix", r"u_sweep/u_solver/pair_high\[\d+\]",
        "solver.pair_high", [("rtl/sce_solver.sv", 596, "pair_high   <= W_MUL_PAIR'(partial[2])")],
        "q <= d every cycle", "solver.pair", SOLVER_STAGE_RISK),
    row("solver.pair_top", "u_solver pair_top", "clk_pix", r"u_sweep/u_solver/pair_top\[\d+\]", "solver.pair_top",
        [("rtl/sce_solver.sv", 597, "pair_top    <= partial[4];")], "q <= d every cycle", "solver.pair",
        SOLVER_STAGE_RISK),
    row("solver.quad", "u_solver quad", "clk_pix", r"u_sweep/u_solver/quad\[\d+\]", "solver.quad",
        [("rtl/sce_solver.sv", 613, "quad        <= W_MUL_P'(pair_low)")], "q <= d every cycle", "solver.quad",
        SOLVER_STAGE_RISK),
    row("solver.quad_top", "u_solver quad_top", "clk_pix", r"u_sweep/u_solver/quad_top\[\d+\]", "solver.quad_top",
        [("rtl/sce_solver.sv", 614, "quad_top    <= pair_top;")], "q <= d every cycle", "solver.quad",
        SOLVER_STAGE_RISK),
    row("solver.product", "u_solver product", "clk_pix", r"u_sweep/u_solver/product\[\d+\]", "solver.product",
        [("rtl/sce_solver.sv", 629, "product        <= quad + (W_MUL_P'(quad_top) <<< (4 * MUL_SLICE));")],
        "q <= d every cycle", "solver.product", SOLVER_STAGE_RISK),
    row("solver.targets", "u_solver slice, partial, pair, quad and product_target", "clk_pix",
        r"u_sweep/u_solver/(slice|partial|pair|quad|product)_target\[\d+\]", "solver.{0}_target",
        [("rtl/sce_solver.sv", 558, "slice_target <= operand_target;")], "q <= d every cycle",
        "solver.{0}", "read only with the stage's valid; shares the stage gates"),

    # Solver sequence
    row("solver.valids", "u_solver operand, slice, partial, pair, quad and product_valid", "clk_pix",
        r"u_sweep/u_solver/(?:operand|slice|partial|pair|quad|product)_valid", "solver.valids",
        [("rtl/sce_solver.sv", 643, "operand_valid <= mul_issue;")], "q <= d every cycle", "solver.control",
        "exact; issues happen only while the solver is busy"),
    row("solver.state", "u_solver state", "clk_pix", r"u_sweep/u_solver/state\[\d+\]", "solver.state",
        [("rtl/sce_solver.sv", 1032, "state <= state_next;")], "state machine, every cycle", "solver.control",
        "exact"),
    row("solver.flags", "u_solver done, stop, update, status", "clk_pix",
        r"u_sweep/u_solver/(?:done|stop|update|status\[\d+\])", "solver.flags",
        [("rtl/sce_solver.sv", 1093, "done <= 1'b0;")], "done every cycle, the others by state", "solver.control",
        "exact; done is in the enable so that its pulse ends"),
    row("solver.d3", "u_solver d3_singular, d3_saturate", "clk_pix", r"u_sweep/u_solver/d3_(?:singular|saturate)",
        "solver.d3", [("rtl/sce_solver.sv", 320, "end else if (state == S_SINGULAR_CHECK) begin")],
        "if (state == S_SINGULAR_CHECK)", "solver.control", "exact; " + NEVER_CHANGES),
    row("solver.few_points", "u_solver few_points", "clk_pix", r"u_sweep/u_solver/few_points", "solver.few_points",
        [("rtl/sce_solver.sv", 225, "few_points <= nv < W_COUNT'(min_count) || nh < W_COUNT'(min_count);")],
        "q <= d every cycle", "solver.control", "read only in S_RESIDUAL; stale outside the solve"),
    row("solver.divider", "u_divider active (busy), count, done", "clk_pix",
        r"u_sweep/u_solver/u_divider/(?:busy|count\[\d+\]|done)", "solver.divider",
        [("rtl/sce_divider.sv", 70, "active <= !saturate;")], "if (start | active), done else cleared",
        "solver.control", "exact; divisions run only inside busy"),
    row("solver.cordic", "u_cordic active (busy), step", "clk_pix", r"u_sweep/u_solver/u_cordic/(?:busy|step\[\d+\])",
        "solver.cordic", [("rtl/sce_cordic.sv", 90, "active <= 1'b1;")], "if (start | active)", "solver.control",
        "exact"),

    # Commands, tables and packets
    row("config.check", "u_config check_phase, check_index, stage1_valid, stage2_valid", "clk_pix",
        r"u_config/(?:check_phase\[\d+\]|check_index\[\d+\]|stage1_valid|stage2_valid)", "config.check",
        [("rtl/sce_config.sv", 385, "if (check_start) begin"), ("rtl/sce_config.sv", 398, "stage1_valid <= check_issue")],
        "if (start | end | last | issue); valids every cycle", "command", "exact"),
    row("config.status", "u_config stat_valid, table_waiting", "clk_pix", r"u_config/(?:stat_valid|table_waiting)",
        "config.status", [("rtl/sce_config.sv", 449, "end else if (status_load) begin"),
                          ("rtl/sce_config.sv", 408, "end else if (check_accept) begin")],
        "if (status_load | stat_ready), if (check_accept | table_load)", "command", "exact"),
    row("parser.state", "u_parser cmd_valid, receiving, word_count, packet_length", "clk_pix",
        r"u_parser/(?:cmd_valid|receiving|word_count\[\d+\]|packet_length\[\d+\])", "parser.state",
        [("rtl/sce_parser.sv", 61, "end else if (cmd_valid) begin")],
        "if (host_reset_pix | cmd_valid | in_take & (mark | receiving))", "command",
        "exact; host_reset_pix comes from a synchronizer"),
    row("packer.state", "u_packer out_valid, busy, last_word, word_index, source, packet_window, reset dues",
        "clk_pix", r"u_packer/(?:pixel_reset_due|host_reset_due|out_valid|busy|last_word|word_index\[\d+\]"
        r"|source\[\d+\]|report_window\[\d+\])", "packer.state",
        [("rtl/sce_packer.sv", 187, "end else if (start) begin")], "if (host_reset_pix | start | advance | out_ready)",
        "packer", "exact; pixel_reset_due resets to one, which a gate leaves alone"),

    # Host link and resets
    row("link.host_in_ready", "u_link host_in_ready", "clk_host", r"u_link/host_in_ready", "link.host_in_ready",
        [("rtl/sce_link.sv", 74, "host_in_ready <= host_in_ready_next;")], "q <= d every cycle", None,
        "host handshake output", "one register"),
    row("link.host_out_valid", "u_link host_out_valid", "clk_host", r"u_link/host_out_valid", "link.host_out_valid",
        [("rtl/sce_link.sv", 111, "end else if (out_fifo_ready) begin")], "if (pix_reset_host | out_fifo_ready)",
        None, "host handshake output", "one register"),
    row("link.in_fifo.write", "u_in_fifo wr_ptr, wr_gray", "clk_host", r"u_link/u_in_fifo/(?:wr_ptr|wr_gray)\[\d+\]",
        "link.in_fifo.write", [("rtl/sce_async_fifo.sv", 87, "end else if (wr_take) begin")],
        "if (wr_clear | wr_take)", None, POINTER_RISK, "FIFO pointer"),
    row("link.in_fifo.read", "u_in_fifo rd_ptr, rd_gray", "clk_pix", r"u_link/u_in_fifo/(?:rd_ptr|rd_gray)\[\d+\]",
        "link.in_fifo.read", [("rtl/sce_async_fifo.sv", 144, "end else if (rd_take) begin")],
        "if (rd_clear | rd_take)", None, POINTER_RISK, "FIFO pointer"),
    row("link.in_fifo.read_sync", "u_in_fifo u_rd_gray_sync stage", "clk_host",
        r"u_link/u_in_fifo/u_rd_gray_sync/(?:q|stage)\[\d+\]", "link.in_fifo.read_sync",
        [("rtl/sce_sync.sv", 24, "stage[0] <= d;")], "synchronizer, q <= d every cycle", None, SYNC_RISK,
        "synchronizer"),
    row("link.in_fifo.write_sync", "u_in_fifo u_wr_gray_sync stage", "clk_pix",
        r"u_link/u_in_fifo/u_wr_gray_sync/(?:q|stage)\[\d+\]", "link.in_fifo.write_sync",
        [("rtl/sce_sync.sv", 24, "stage[0] <= d;")], "synchronizer, q <= d every cycle", None, SYNC_RISK,
        "synchronizer"),
    row("link.out_fifo.write", "u_out_fifo wr_ptr, wr_gray", "clk_pix", r"u_link/u_out_fifo/(?:wr_ptr|wr_gray)\[\d+\]",
        "link.out_fifo.write", [("rtl/sce_async_fifo.sv", 87, "end else if (wr_take) begin")],
        "if (wr_clear | wr_take)", None, POINTER_RISK, "FIFO pointer"),
    row("link.out_fifo.read", "u_out_fifo rd_ptr, rd_gray", "clk_host",
        r"u_link/u_out_fifo/(?:rd_ptr|rd_gray)\[\d+\]", "link.out_fifo.read",
        [("rtl/sce_async_fifo.sv", 144, "end else if (rd_take) begin")], "if (rd_clear | rd_take)", None,
        POINTER_RISK, "FIFO pointer"),
    row("link.out_fifo.read_sync", "u_out_fifo u_rd_gray_sync stage", "clk_pix",
        r"u_link/u_out_fifo/u_rd_gray_sync/(?:q|stage)\[\d+\]", "link.out_fifo.read_sync",
        [("rtl/sce_sync.sv", 24, "stage[0] <= d;")], "synchronizer, q <= d every cycle", None, SYNC_RISK,
        "synchronizer"),
    row("link.out_fifo.write_sync", "u_out_fifo u_wr_gray_sync stage", "clk_host",
        r"u_link/u_out_fifo/u_wr_gray_sync/(?:q|stage)\[\d+\]", "link.out_fifo.write_sync",
        [("rtl/sce_sync.sv", 24, "stage[0] <= d;")], "synchronizer, q <= d every cycle", None, SYNC_RISK,
        "synchronizer"),
    row("reset.pix", "u_reset u_pix_release, u_host_seen_pix", "clk_pix",
        r"u_reset/(?:u_pix_release|u_host_seen_pix)/(?:q|stage)(?:\[\d+\])?", "reset.pix",
        [("rtl/sce_reset.sv", 30, "u_pix_release (")], "reset synchronizer, q <= d every cycle", None,
        "must stay ungated: reset synchronizer", "reset logic"),
    row("reset.host", "u_reset u_host_release, u_pix_seen_host", "clk_host",
        r"u_reset/(?:u_host_release|u_pix_seen_host)/(?:q|stage)(?:\[\d+\])?", "reset.host",
        [("rtl/sce_reset.sv", 41, "u_host_release (")], "reset synchronizer, q <= d every cycle", None,
        "must stay ungated: reset synchronizer", "reset logic"),
]

# Enables of the proposed gates, by family
GATE_ENABLES = {
    "ingest.stage":   "in.valid | in.pass_last | stage.valid | stage.pass_last",
    "ingest.port":    "pix_valid | in_valid",
    "ingest.events":  "in_valid & (in_sop | in_eop) | activate_wait | activate | pass_start | pass_end | pass_event"
                      " | ends_due != 0 | entry.first | select_start | pick_valid | open_valid",
    "ingest.line":    "in_valid | held.valid | close",
    "writer":         "close | busy | |late_done",
    "slot.data":      "beat_valid | line_valid",
    "slot.control":   "stage_clear | stage_write | stage_valid | apply_near | apply_identity | abandon | close",
    "window.flags":   "done_valid | result_sent | pass_start | open_valid & open_skip | report_sent | pass_end",
    "window.queue":   "done_valid | queue_pop | head_load | fq_valid & fq_ready",
    "sched":          "sweep_start | |pending | sweep_issued | |req_valid | wr_valid | |cmd_select",
    "bank":           "read_command | tag_valid | rd_valid",
    "return":         "|rd_valid | |ret_valid",
    "lane.sum":       "u_sweep read_active",
    "lane":           "sweep_start | sweep_issued | |start_delay | |issued_delay | ret_valid | busy",
    "sweep.collect":  "read_start | collect_busy",
    "sweep.control":  "|ctx_take | engine != E_IDLE | |ctx_ready | solve_done | res_valid | hold_pending"
                      " | hold_count != 0",
    "solver.slice":   "operand_valid",
    "solver.partial": "slice_valid",
    "solver.pair":    "partial_valid",
    "solver.quad":    "pair_valid",
    "solver.product": "quad_valid",
    "solver.control": "busy | start | done",
    "command":        "host_reset_pix | in_valid | cmd_valid | check_phase != CHECK_IDLE | stage1_valid"
                      " | stage2_valid | stat_valid | table_load",
    "packer":         "host_reset_pix | start | out_valid",
}


def family(gate):
    return re.sub(r"\[\d+\]", "", gate)


# ----------------------------------------------------------------------------
# Liberty clock pins
# ----------------------------------------------------------------------------

def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise Failure("Liberty value not parsed: unbalanced braces")


def groups(text, pattern):
    return [group_body(text, match.end() - 1) for match in re.finditer(pattern + r"\s*\{", text)]


def table_at(body, slew):
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body)
    values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', body)
    if not values:
        raise Failure("Liberty value not parsed: power table without values")
    numbers = [float(value) for value in values.group(1).split(",")]
    if not index:
        if len(numbers) != 1:
            raise Failure("Liberty value not parsed: power table without index_1")
        return numbers[0]
    points = [float(value) for value in index.group(1).split(",")]
    if len(points) != len(numbers):
        raise Failure("Liberty value not parsed: index_1 and values differ in length")
    for low in range(len(points) - 1):
        if points[low] <= slew <= points[low + 1]:
            share = (slew - points[low]) / (points[low + 1] - points[low])
            return numbers[low] + share * (numbers[low + 1] - numbers[low])
    raise Failure(f"Liberty value not parsed: slew {slew} ns outside index_1")


# Clock-pin energy of one cycle: the pin's internal rise and fall energy,
# averaged over the functional-mode conditions, and its capacitance charged
# once.
def clock_pin(text, cell, voltage, period_ns):
    cells = groups(text, r'\bcell\s*\(\s*"?' + cell + r'"?\s*\)')
    if len(cells) != 1:
        raise Failure(f"Liberty value not parsed: {len(cells)} cell groups {cell}")
    # A scan cell repeats its pins in its test_cell group
    body = cells[0]
    test = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
    if test:
        body = body.replace(group_body(body, test.end() - 1), "")
    pins = groups(body, r'\bpin\s*\(\s*"?CLK"?\s*\)')
    if len(pins) != 1:
        raise Failure(f"Liberty value not parsed: {len(pins)} CLK pins in {cell}")
    capacitance = re.search(r"\n\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", pins[0])
    if not capacitance:
        raise Failure(f"Liberty value not parsed: CLK capacitance of {cell}")
    energies = []
    for power in groups(pins[0], r"\binternal_power\s*\(\s*\)"):
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', power)
        if when and "!SCE" not in when.group(1).replace(" ", ""):
            continue
        rise = groups(power, r"\brise_power\s*\([^)]*\)")
        fall = groups(power, r"\bfall_power\s*\([^)]*\)")
        if len(rise) != 1 or len(fall) != 1:
            raise Failure(f"Liberty value not parsed: CLK internal_power of {cell}")
        energies.append(table_at(rise[0], CLOCK_SLEW_NS) + table_at(fall[0], CLOCK_SLEW_NS))
    if not energies:
        raise Failure(f"Liberty value not parsed: no functional CLK internal_power in {cell}")
    energy_pj = sum(energies) / len(energies) + float(capacitance.group(1)) * voltage * voltage
    return energy_pj / period_ns * 1000.0


def liberty_figures(path, period_ns):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"Liberty value not parsed: {path} cannot be read ({error.strerror})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I)
    voltage = re.search(r"\bnom_voltage\s*:\s*([0-9.]+)\s*;", text)
    if not unit or not voltage:
        raise Failure("Liberty value not parsed: capacitive_load_unit (1,pf) or nom_voltage")
    volt = float(voltage.group(1))
    return clock_pin(text, "sg13g2_sdfrbpq_1", volt, period_ns), clock_pin(text, "sg13g2_slgcp_1", volt, period_ns)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FIELDS = ("width", "edges", "changes", "toggles", "has_enable", "loads", "opens", "outside_load",
          "outside_gate", "reads", "mismatches")


def read_log(path):
    clocks, counts = {}, {}
    for line in Path(path).read_text(errors="replace").splitlines():
        if not line.startswith("REGISTERS "):
            continue
        fields = line.split()
        try:
            if fields[1] == "CLOCK" and len(fields) == 4:
                clocks[fields[2]] = int(fields[3])
            elif fields[1] == "GROUP" and len(fields) == 3 + len(FIELDS):
                if fields[2] in counts:
                    raise Failure(f"monitor group {fields[2]} reported twice")
                counts[fields[2]] = dict(zip(FIELDS, map(int, fields[3:])))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Failure(f"unparsed monitor line: {line}")
    for port in ("clk_pix", "clk_host"):
        if not clocks.get(port):
            raise Failure(f"clock {port} has no rising edges in {path}")
    return clocks, counts


def read_registers(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "instance", "master"]:
        raise Failure(f"{path} does not start with the header clock, instance, master")
    registers = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("clk_pix", "clk_host"):
            raise Failure(f"unparsed register line: {line}")
        registers.append(fields)
    return registers


def check_rtl(root):
    cache = {}
    for entry in ROWS:
        for name, number, text in entry["where"]:
            if name not in cache:
                try:
                    cache[name] = (Path(root) / name).read_text().splitlines()
                except OSError as error:
                    raise Failure(f"RTL line not found: {name} cannot be read ({error.strerror})")
            lines = cache[name]
            if number > len(lines) or text not in lines[number - 1]:
                raise Failure(f"RTL line not found: {name}:{number} does not hold '{text}'")
    return cache


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def assign(registers):
    members = {}
    for clock, name, _ in registers:
        base = name.split("$")[0]
        found = []
        for entry in ROWS:
            match = entry["pattern"].fullmatch(base)
            if match:
                found.append((entry, match))
        if not found:
            raise Failure(f"register not mapped to a group: {name}")
        if len(found) > 1:
            raise Failure(f"register {name} maps to {found[0][0]['key']} and {found[1][0]['key']}")
        entry, match = found[0]
        if clock != entry["clock"]:
            raise Failure(f"register {name} is on {clock}, its group {entry['key']} on {entry['clock']}")
        if callable(entry["instance"]):
            instance = entry["instance"](match)
        else:
            instance = entry["instance"].format(*match.groups())
        gate = None
        if entry["gate"]:
            stage = re.search(r"\[(\d)\]$", instance)
            gate = entry["gate"].format(*match.groups(), stage=stage.group(1) if stage else "")
        key = (entry["key"], instance)
        members.setdefault(key, {"registers": 0, "gate": gate})
        members[key]["registers"] += 1
    return members


def percent(value):
    return f"{100.0 * value:.2f}"


def tabulate(arguments):
    sources = check_rtl(arguments.rtl)
    period = next(float(clock["period_ns"]) for clock in json.load(open(arguments.design))["clocks"]
                  if clock["port"] == "clk_pix")
    register_uw, gate_uw = liberty_figures(arguments.liberty, period)
    clocks, counts = read_log(arguments.log)
    registers = read_registers(arguments.registers)
    members = assign(registers)

    # Counts of every monitor group that the list maps to
    used = set()
    for (key, instance), member in members.items():
        if instance not in counts:
            raise Failure(f"hierarchy name not found: no counts for {instance}")
        used.add(instance)
        count = counts[instance]
        entry = next(entry for entry in ROWS if entry["key"] == key)
        if count["edges"] != clocks[entry["clock"]]:
            raise Failure(f"{instance}: {count['edges']} edges against {clocks[entry['clock']]} of {entry['clock']}")
        if count["has_enable"] and count["outside_load"]:
            raise Failure(f"{instance}: {count['outside_load']} changes without its RTL load condition")
        if member["gate"] and count["mismatches"]:
            raise Failure(f"{instance}: the gated copy differs from the register in {count['mismatches']} cycles "
                          "where it is read")
    unused = sorted(set(counts) - used)
    if unused:
        raise Failure(f"monitor group {unused[0]} holds no register of {arguments.registers}")

    # Gates: one enable each, kept when they save enough
    gates = {}
    for (key, instance), member in members.items():
        if not member["gate"]:
            continue
        count = counts[instance]
        gate = gates.setdefault(member["gate"], {"opens": count["opens"], "edges": count["edges"],
                                                 "registers": 0, "saving": 0.0})
        if gate["opens"] != count["opens"]:
            raise Failure(f"gate {member['gate']}: its groups report {gate['opens']} and {count['opens']} open cycles")
        gate["registers"] += member["registers"]
        gate["saving"] += member["registers"] * (1.0 - count["opens"] / count["edges"]) * REGISTER_UW
    for gate in gates.values():
        gate["kept"] = gate["saving"] >= GATE_FACTOR * gate_uw

    # Rows
    table = []
    for entry in ROWS:
        parts = [(instance, member) for (key, instance), member in members.items() if key == entry["key"]]
        if not parts:
            raise Failure(f"group {entry['key']} has no register in {arguments.registers}")
        total = sum(member["registers"] for _, member in parts)
        width = sum(counts[instance]["width"] for instance, _ in parts)

        def mean(value):
            return sum(member["registers"] * value(counts[instance]) for instance, member in parts) / total

        change = mean(lambda count: count["changes"] / count["edges"])
        enabled = [(instance, member) for instance, member in parts if counts[instance]["has_enable"]]
        enable = (sum(member["registers"] * counts[instance]["loads"] / counts[instance]["edges"]
                      for instance, member in enabled) / sum(member["registers"] for _, member in enabled)
                  if enabled else None)
        gated = [member["gate"] for _, member in parts if member["gate"]]
        opened = mean(lambda count: count["opens"] / count["edges"]) if gated else None
        kept = [instance for instance, member in parts if member["gate"] and gates[member["gate"]]["kept"]]
        saving = sum(member["registers"] * (1.0 - counts[instance]["opens"] / counts[instance]["edges"])
                     * REGISTER_UW for instance, member in parts if instance in kept)
        if not gated:
            verdict = f"no ({entry['reason']})"
        elif len(kept) == len(parts):
            verdict = "yes"
        elif kept:
            verdict = f"partly ({len(kept)} of {len(parts)})"
        else:
            verdict = f"no (saves under {GATE_FACTOR:.0f} x its gate)"
        families = sorted({family(gate) for gate in gated}, key=lambda name: list(GATE_ENABLES).index(name))
        enable_text = "; ".join(GATE_ENABLES[name] for name in families) if gated else "-"
        table.append(dict(entry=entry, registers=total, width=width, change=change, enable=enable,
                          opened=opened, verdict=verdict, enable_text=enable_text, saving=saving,
                          gates=sorted(set(gated), key=natural),
                          toggles=sum(counts[instance]["toggles"] for instance, _ in parts)
                          / sum(counts[instance]["width"] * counts[instance]["edges"] for instance, _ in parts),
                          outside=sum(counts[instance]["outside_gate"] for instance, _ in parts)))
    table.sort(key=lambda item: (-item["saving"], -item["registers"], item["entry"]["key"]))

    if sum(item["registers"] for item in table) != len(registers):
        raise Failure("the rows do not add up to the register list")
    write_tables(arguments, table, gates, clocks, register_uw, gate_uw, len(registers), period, sources)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def write_tables(arguments, table, gates, clocks, register_uw, gate_uw, register_count, period, sources):
    out = Path(arguments.out)
    columns = ("group", "registers", "rtl_bits", "rtl", "load", "change_pct", "enable_pct", "open_pct",
               "candidate", "gates", "enable", "risk", "saving_uw", "changes_while_closed", "bit_toggle_pct")
    with open(out / "groups.tsv", "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for item in table:
            entry = item["entry"]
            handle.write("\t".join(str(value) for value in (
                entry["label"], item["registers"], item["width"],
                " ".join(f"{name}:{number}" for name, number, _ in entry["where"]), entry["load"],
                percent(item["change"]), "-" if item["enable"] is None else percent(item["enable"]),
                "-" if item["opened"] is None else percent(item["opened"]), item["verdict"],
                " ".join(item["gates"]) or "-", item["enable_text"], entry["risk"], f"{item['saving']:.1f}",
                item["outside"], percent(item["toggles"]))) + "\n")

    with open(out / "gates.tsv", "w") as handle:
        handle.write("gate\tenable\tregisters\topen_pct\tsaving_uw\tkept\n")
        for name in sorted(gates, key=natural):
            gate = gates[name]
            handle.write(f"{name}\t{GATE_ENABLES[family(name)]}\t{gate['registers']}\t"
                         f"{percent(gate['opens'] / gate['edges'])}\t{gate['saving']:.1f}\t"
                         f"{'yes' if gate['kept'] else 'no'}\n")

    # Report table, one line a row, with the bars of the enables escaped
    def cell(text):
        return str(text).replace("|", "\\|")

    with open(out / "table.md", "w") as handle:
        handle.write("| Group | Registers | RTL bits | RTL | Load condition | Change % | Enable % | Open % "
                     "| Candidate | Proposed enable | Risk | Saving uW |\n")
        handle.write("|---|---:|---:|---|---|---:|---:|---:|---|---|---|---:|\n")
        for item in table:
            entry = item["entry"]
            where = ", ".join(f"{Path(name).name}:{number}" for name, number, _ in entry["where"])
            values = (entry["label"], item["registers"], item["width"], where, entry["load"], percent(item["change"]),
                      "-" if item["enable"] is None else percent(item["enable"]),
                      "-" if item["opened"] is None else percent(item["opened"]), item["verdict"],
                      item["enable_text"], entry["risk"], f"{item['saving']:.0f}")
            handle.write("| " + " | ".join(cell(value) for value in values) + " |\n")

    # Quoted RTL lines, in the order of the table
    with open(out / "rtl_lines.md", "w") as handle:
        handle.write("| Group | Line | RTL |\n|---|---|---|\n")
        for item in table:
            for name, number, _ in item["entry"]["where"]:
                quoted = sources[name][number - 1].strip().replace("|", "\\|")
                handle.write(f"| {cell(item['entry']['label'])} | {Path(name).name}:{number} | `{quoted}` |\n")

    kept = {name: gate for name, gate in gates.items() if gate["kept"]}
    saving = sum(item["saving"] for item in table)
    candidates = sum(gate["registers"] for gate in kept.values())
    print(f"run: {arguments.log}")
    print(f"clk_pix: {clocks['clk_pix']} rising edges, clk_host: {clocks['clk_host']}")
    print(f"registers: {register_count} in {len(table)} groups, {candidates} behind {len(kept)} proposed gates "
          f"({len(gates) - len(kept)} gates dropped as saving under {GATE_FACTOR:.0f} x their own clock pin)")
    print(f"clock pin at typ_1p20V_25C, {CLOCK_SLEW_NS} ns slew, {1000.0 / period:.2f} MHz: "
          f"sg13g2_sdfrbpq_1 {register_uw:.2f} uW, sg13g2_slgcp_1 {gate_uw:.2f} uW")
    print(f"saving at {REGISTER_UW:.1f} uW a register: {saving:.0f} uW; less the new gates' clock pins "
          f"({len(kept)} x {gate_uw:.2f} uW): {saving - len(kept) * gate_uw:.0f} uW")
    print(f"saving at the Liberty figure of {register_uw:.2f} uW a register: {saving * register_uw / REGISTER_UW:.0f} uW; "
          f"less the gates: {saving * register_uw / REGISTER_UW - len(kept) * gate_uw:.0f} uW")
    print(f"all {register_count} ungated registers at {REGISTER_UW:.1f} uW: {register_count * REGISTER_UW / 1000.0:.2f} mW")
    print(f"tables: {out / 'groups.tsv'}, {out / 'gates.tsv'}, {out / 'table.md'}, {out / 'rtl_lines.md'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rtl", default=".")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        tabulate(arguments)
    except Failure as failure:
        print(f"REGISTER ENABLES FAILED: {failure}")
        return 1
    except OSError as error:
        print(f"REGISTER ENABLES FAILED: {error.filename} cannot be read or written ({error.strerror})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
