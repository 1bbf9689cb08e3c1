// ============================================================================
// activity_monitor.sv    SRAM access and clock gate counters
// ============================================================================

`timescale 1ps/1ps

`ifndef ACTIVITY_MACRO
`define ACTIVITY_MACRO u_sram.u_macro
`endif

// ----------------------------------------------------------------------------
// Bench clocks and SRAM accesses
// ----------------------------------------------------------------------------

module sce_activity_monitor;

  localparam int BANKS = 8;

  longint pix_edges  = 0;
  longint host_edges = 0;
  longint start_ps   = 0;

  initial begin
    start_ps = $time;
  end

  always @(posedge sce_tb.clk_pix) begin
    pix_edges++;
  end

  always @(posedge sce_tb.clk_host) begin
    host_edges++;
  end

  // The model samples its controls on the rising edge through the BIST
  // multiplexer, and A_BIST_EN is tied low, so the pins are read here at the
  // same edge.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    wire clock  = sce_tb.dut.gen_bank[b].u_bank.`ACTIVITY_MACRO.A_CLK;
    wire enable = sce_tb.dut.gen_bank[b].u_bank.`ACTIVITY_MACRO.A_MEN;
    wire write  = sce_tb.dut.gen_bank[b].u_bank.`ACTIVITY_MACRO.A_WEN;
    wire read   = sce_tb.dut.gen_bank[b].u_bank.`ACTIVITY_MACRO.A_REN;
    wire bist   = sce_tb.dut.gen_bank[b].u_bank.`ACTIVITY_MACRO.A_BIST_EN;

    longint edges      = 0;
    longint reads      = 0;
    longint writes     = 0;
    longint both       = 0;
    longint other      = 0;
    longint standby    = 0;
    longint bist_edges = 0;

    always @(posedge clock) begin
      edges++;
      if (bist !== 1'b0) begin
        bist_edges++;
      end
      if (enable) begin
        if (read && !write) begin
          reads++;
        end else if (write && !read) begin
          writes++;
        end else if (write && read) begin
          both++;
        end else begin
          other++;
        end
      end else if (write || read) begin
        standby++;
      end
    end

    final begin
      $display("ACTIVITY SRAM %0d %0d %0d %0d %0d %0d %0d %0d",
               b, edges, reads, writes, both, other, standby, bist_edges);
    end
  end

  final begin
    $display("ACTIVITY CLOCK clk_pix %0d", pix_edges);
    $display("ACTIVITY CLOCK clk_host %0d", host_edges);
    $display("ACTIVITY TIME %0d %0d", start_ps, $time);
  end

endmodule

// ----------------------------------------------------------------------------
// Clock gate cell
// ----------------------------------------------------------------------------

// An edge counts as passed when GCLK rises in the same time step as CLK. The
// two always blocks of each pair can run in either order within that step,
// so whichever runs second makes the match.
module sce_activity_gate (
  input wire CLK,
  input wire GCLK
);

  longint clock_ps    = -1;
  longint gated_ps    = -2;
  longint pix_ps      = -3;
  longint host_ps     = -4;
  longint edges       = 0;
  longint gated_edges = 0;
  longint open_edges  = 0;
  longint pix_match   = 0;
  longint host_match  = 0;

  always @(posedge CLK) begin
    clock_ps = $time;
    edges++;
    if (gated_ps == clock_ps) open_edges++;
    if (pix_ps == clock_ps)   pix_match++;
    if (host_ps == clock_ps)  host_match++;
  end

  always @(posedge GCLK) begin
    gated_ps = $time;
    gated_edges++;
    if (clock_ps == gated_ps) open_edges++;
  end

  always @(posedge sce_tb.clk_pix) begin
    pix_ps = $time;
    if (clock_ps == pix_ps) pix_match++;
  end

  always @(posedge sce_tb.clk_host) begin
    host_ps = $time;
    if (clock_ps == host_ps) host_match++;
  end

  final begin
    $display("ACTIVITY GATE %m %0d %0d %0d %0d %0d", edges, gated_edges, open_edges, pix_match, host_match);
  end

endmodule

// ----------------------------------------------------------------------------
// Macro census
// ----------------------------------------------------------------------------

module sce_activity_macro;

  final begin
    $display("ACTIVITY MACRO %m");
  end

endmodule

bind sce_tb sce_activity_monitor u_activity ();

bind sg13g2_slgcp_1 sce_activity_gate u_activity (
  .CLK  (CLK),
  .GCLK (GCLK)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sce_activity_macro u_activity ();
