// ============================================================================
// sce_reset_skew_tb.sv    RESET status bits after skewed reset removal
// ============================================================================

`timescale 1ns/1ps

module sce_reset_skew_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam realtime PIX_HALF   = 4.235;
  localparam realtime HOST_HALF  = 10.0;
  localparam realtime HOST_PHASE = 3.142;

  // Edge counts
  localparam int RESET_MIN_EDGES = 8;
  localparam int HOST_LATE_EDGES = 50;
  localparam int SETTLE_EDGES    = 20;
  localparam int PACKET_EDGES    = 200;

  localparam realtime WATCHDOG_NS = 40_000.0;

  // Start of packet, type 2 (status), code 0 (RESET)
  localparam logic [7:0] RESET_STATUS_TOP = 8'hA0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk_pix        = 1'b0;
  logic        clk_host       = 1'b0;
  logic        rst_pix_n      = 1'b0;
  logic        rst_host_n     = 1'b0;
  logic        pix_valid      = 1'b0;
  logic        pix_sop        = 1'b0;
  logic        pix_sol        = 1'b0;
  logic        pix_eop        = 1'b0;
  logic [31:0] pix_data       = '0;
  logic        host_in_valid  = 1'b0;
  logic [31:0] host_in_data   = '0;
  logic        host_in_ready;
  logic        host_out_valid;
  logic [31:0] host_out_data;
  logic        host_out_ready = 1'b1;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  sce dut (.*);

  // --------------------------------------------------------------------------
  // Clocks and watchdog
  // --------------------------------------------------------------------------

  always #(PIX_HALF) clk_pix = ~clk_pix;

  initial begin
    #(HOST_PHASE);
    forever begin
      clk_host = ~clk_host;
      #(HOST_HALF);
    end
  end

  string case_name = "";

  initial begin
    #(WATCHDOG_NS);
    $display("RESET_SKEW FAIL %s: time-out at %0t ps", case_name, $time);
    $fatal(1, "watchdog");
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic fail(input string reason);
    $display("RESET_SKEW FAIL %s: %s", case_name, reason);
    $fatal(1, "reset skew check failed");
  endtask

  // Interface minimum, counted on both clocks
  task automatic hold_reset();
    fork
      repeat (RESET_MIN_EDGES) @(posedge clk_pix);
      repeat (RESET_MIN_EDGES) @(posedge clk_host);
    join
  endtask

  // host_out words change on the rising clk_host edge, so they are read
  // at the falling edge
  task automatic take_word(output logic [31:0] word);
    for (int edge_count = 0; edge_count < PACKET_EDGES; edge_count++) begin
      @(negedge clk_host);
      if (host_out_valid) begin
        word = host_out_data;
        return;
      end
    end
    fail($sformatf("no packet on host_out within %0d clk_host cycles", PACKET_EDGES));
  endtask

  // A string variable, because Verilator pads string literals of a
  // conditional operator to the longer one
  function automatic string level(input logic value);
    string name;

    name = "clear";
    if (value) name = "set";
    return name;
  endfunction

  task automatic judge(input logic [31:0] word, input bit host_expected);
    string bits;

    bits = $sformatf("word %h, bit 9 %s, bit 8 %s", word, level(word[9]), level(word[8]));
    if (word[31:24] !== RESET_STATUS_TOP) begin
      fail($sformatf("first packet is not a RESET status (%s)", bits));
    end
    if (word[8] !== 1'b1) begin
      fail($sformatf("%s, expected bit 8 set", bits));
    end
    if (word[9] !== host_expected) begin
      fail($sformatf("%s, expected bit 9 %s", bits, level(host_expected)));
    end
    $display("RESET_SKEW PASS %s: %s", case_name, bits);
  endtask

  // --------------------------------------------------------------------------
  // Pixel-side release with one first stage late
  // --------------------------------------------------------------------------

  // The late flop keeps what it held in reset through edge k, the first
  // clk_pix edge after the release, as a later reset removal would give.
  // A released variable keeps its forced value until its next assignment,
  // so the flop takes its input again on edge k+1.
  logic [0:0] held;

  task automatic check_skew(input string late_name, input logic [0:0] early, input logic [0:0] late);
    if (early !== 1'b1 || late !== held) begin
      fail($sformatf("skew not applied: after edge k the early first stage is %b, %s first stage %b (held %b)",
                     early, late_name, late, held));
    end
  endtask

  task automatic release_host_seen_late();
    held = dut.u_reset.u_host_seen_pix.stage[0];
    force dut.u_reset.u_host_seen_pix.stage[0] = held;
    rst_pix_n = 1'b1;
    @(posedge clk_pix);
    @(negedge clk_pix);
    check_skew("u_host_seen_pix", dut.u_reset.u_pix_release.stage[0], dut.u_reset.u_host_seen_pix.stage[0]);
    release dut.u_reset.u_host_seen_pix.stage[0];
    @(negedge clk_pix);
    if (dut.u_reset.u_host_seen_pix.stage[0] !== 1'b1) begin
      fail("u_host_seen_pix first stage did not take its input on edge k+1");
    end
    $display("RESET_SKEW %s: u_host_seen_pix first stage held %b through edge k", case_name, held);
  endtask

  task automatic release_pix_release_late();
    held = dut.u_reset.u_pix_release.stage[0];
    force dut.u_reset.u_pix_release.stage[0] = held;
    rst_pix_n = 1'b1;
    @(posedge clk_pix);
    @(negedge clk_pix);
    check_skew("u_pix_release", dut.u_reset.u_host_seen_pix.stage[0], dut.u_reset.u_pix_release.stage[0]);
    release dut.u_reset.u_pix_release.stage[0];
    @(negedge clk_pix);
    if (dut.u_reset.u_pix_release.stage[0] !== 1'b1) begin
      fail("u_pix_release first stage did not take its input on edge k+1");
    end
    $display("RESET_SKEW %s: u_pix_release first stage held %b through edge k", case_name, held);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  logic [31:0] word;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case= given");
    end
    if (case_name != "power_up" && case_name != "pix_reset" &&
        case_name != "host_seen_late" && case_name != "pix_release_late") begin
      fail("unknown case");
    end

    // Power-up, host released well after pixel
    if (case_name == "power_up") begin
      hold_reset();
      @(negedge clk_pix);
      rst_pix_n = 1'b1;
      repeat (HOST_LATE_EDGES) @(posedge clk_host);
      @(negedge clk_host);
      rst_host_n = 1'b1;
      take_word(word);
      judge(word, 1'b1);
      $finish;
    end

    // Power-up, both resets released together. Bit 9 may read either
    // value here, so this packet is drained and not judged.
    hold_reset();
    @(negedge clk_pix);
    rst_pix_n  = 1'b1;
    rst_host_n = 1'b1;
    take_word(word);
    $display("RESET_SKEW %s: power-up word %h (not judged)", case_name, word);
    repeat (SETTLE_EDGES) @(posedge clk_host);

    // Pixel-side reset alone
    @(negedge clk_pix);
    rst_pix_n = 1'b0;
    hold_reset();
    @(negedge clk_pix);
    case (case_name)
      "host_seen_late":   release_host_seen_late();
      "pix_release_late": release_pix_release_late();
      default:            rst_pix_n = 1'b1;
    endcase
    take_word(word);
    judge(word, 1'b0);
    $finish;
  end

endmodule
