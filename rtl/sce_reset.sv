// ============================================================================
// sce_reset.sv    Reset synchronizers and cross-domain reset clears
// ============================================================================

module sce_reset (
  input  logic clk_pix,
  input  logic clk_host,
  input  logic rst_pix_n,
  input  logic rst_host_n,
  input  logic test_mode,
  output logic rst_pix_sync_n,
  output logic rst_host_sync_n,
  output logic host_reset_pix,
  output logic pix_reset_host
);

  logic pix_released;
  logic host_released;
  logic host_running_pix;
  logic pix_running_host;

  // ---------------------------------------------------------------------------
  // Own-domain release
  // ---------------------------------------------------------------------------

  sce_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_pix_release (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (1'b1),
    .q     (pix_released)
  );

  sce_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_host_release (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (1'b1),
    .q     (host_released)
  );

  assign rst_pix_sync_n  = test_mode ? rst_pix_n  : pix_released;
  assign rst_host_sync_n = test_mode ? rst_host_n : host_released;

  // ---------------------------------------------------------------------------
  // Other-domain reset as a clear
  // ---------------------------------------------------------------------------

  // These two chains are never reset, so they hold the other domain's reset
  // state through an own-domain reset. A release of one reset port then
  // passes through one chain alone, and no false other-domain clear can
  // follow an own-domain reset. Both clocks run during a reset, so the
  // chains are settled before either side leaves it.
  sce_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_host_seen_pix (
    .clk   (clk_pix),
    .rst_n (1'b1),
    .d     (rst_host_n),
    .q     (host_running_pix)
  );

  sce_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_pix_seen_host (
    .clk   (clk_host),
    .rst_n (1'b1),
    .d     (rst_pix_n),
    .q     (pix_running_host)
  );

  assign host_reset_pix = !test_mode && !host_running_pix;
  assign pix_reset_host = !test_mode && !pix_running_host;

endmodule
