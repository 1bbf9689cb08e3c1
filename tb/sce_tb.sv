// ============================================================================
// sce_tb.sv    SCE top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module sce_tb;

  import sce_tb_scene::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // Case file opcodes
  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_HOST          = 8'h01;
  localparam logic [7:0] OP_EXPECT_STATUS = 8'h02;
  localparam logic [7:0] OP_PASS          = 8'h03;
  localparam logic [7:0] OP_EXPECT_RESULT = 8'h04;
  localparam logic [7:0] OP_WAIT          = 8'h05;
  localparam logic [7:0] OP_RESET         = 8'h06;
  localparam logic [7:0] OP_OUT_READY     = 8'h07;
  localparam logic [7:0] OP_IDLE          = 8'h08;
  localparam logic [7:0] OP_HOST_TRIGGER  = 8'h09;
  localparam logic [7:0] OP_FIGURES       = 8'h0A;
  localparam logic [7:0] OP_AFTER_PASS    = 8'h0B;
  localparam logic [7:0] OP_SOP_HOST      = 8'h0C;
  localparam logic [7:0] OP_CLOCK         = 8'h0D;

  // Bench sizes
  localparam int     CASE_WORDS     = 1 << 18;
  localparam int     MAX_BODIES     = 64;
  localparam int     LINE_WORDS     = 256;
  localparam int     LINES_PER_PASS = 4096;
  localparam int     ERROR_PRINTS   = 30;

  // Watchdog, in clk_pix cycles
  localparam longint WATCHDOG_MARGIN = 100_000;
  localparam longint WATCHDOG_CAP    = 4_000_000;

  // Host clock
  localparam realtime HOST_HALF    = 10.0;
  localparam realtime HOST_QUARTER = 5.0;
  localparam longint  HOST_EDGE_PS = 20_000;

  // The host clock starts at an odd picosecond offset, so its edges never
  // coincide with clk_pix edges at periods that are multiples of 10 ps.
  localparam realtime HOST_PHASE    = 3.142;
  localparam longint  HOST_PHASE_PS = 3_142;

  // Throughput limits in clk_pix cycles
  localparam longint WINDOW_LIMIT    = 3_600;
  localparam longint PASS_TAIL_LIMIT = 7_500;

  // Protocol limits in clk_host cycles
  localparam int PIX_RESET_EDGES  = 4;
  localparam int READY_RISE_EDGES = 13;
  localparam int SETTLE_EDGES     = 64;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk_pix        = 1'b0;
  logic        clk_host       = 1'b0;
  logic        rst_pix_n      = 1'b1;
  logic        rst_host_n     = 1'b1;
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

  sce dut (
    .clk_pix        (clk_pix),
    .clk_host       (clk_host),
    .rst_pix_n      (rst_pix_n),
    .rst_host_n     (rst_host_n),
    .pix_valid      (pix_valid),
    .pix_sop        (pix_sop),
    .pix_sol        (pix_sol),
    .pix_eop        (pix_eop),
    .pix_data       (pix_data),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and cycle counters
  // --------------------------------------------------------------------------

  real    period_ns  = 8.47;
  real    stated_ns  = 8.47;
  longint pix_cycle  = 0;

  // A CLOCK command changes period_ns between edges, so the new period
  // starts with the next half period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.47;
    end
    stated_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  initial begin
    #(HOST_PHASE);
    forever begin
      clk_host = ~clk_host;
      #(HOST_HALF);
    end
  end

  always @(posedge clk_pix) begin
    pix_cycle <= pix_cycle + 1;
  end

  function automatic bit at_host_edge();
    real    now;
    longint now_ps;

    // The time is copied to a real first, as a cast of the $realtime
    // expression itself loses the fraction in Verilator
    now    = $realtime;
    now_ps = longint'(now * 1000.0);
    return now_ps >= HOST_PHASE_PS && (now_ps - HOST_PHASE_PS) % HOST_EDGE_PS == 0;
  endfunction

  // Resets and host words change a quarter period after a clk_host edge,
  // away from both edges that sample them.
  task automatic host_quarter();
    if (!(at_host_edge() && clk_host)) begin
      @(posedge clk_host);
    end
    #(HOST_QUARTER);
  endtask

  // --------------------------------------------------------------------------
  // Run counters
  // --------------------------------------------------------------------------

  int     pass_count     = 0;
  longint resets_issued  = 0;
  longint host_in_taken  = 0;
  longint host_out_taken = 0;
  longint statuses_seen  = 0;
  longint results_seen   = 0;
  int     trigger_after  = -1;
  longint trigger_base   = 0;
  int     out_ready_mode = 1;
  int     go_on_waits    = 0;
  int     go_on_failed   = 0;
  int     waited_passes  = 0;
  int     ready_armed    = 0;
  longint out_stalls     = 0;

  // --------------------------------------------------------------------------
  // Failures and the end of a run
  // --------------------------------------------------------------------------

  bit    run_over       = 1'b0;
  int    errors         = 0;
  string first_error    = "";
  int    command_number = 0;
  int    command_offset = 0;

  function automatic void fail(string text);
    if (run_over) begin
      return;
    end
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR at %0.3f ns, clk_pix cycle %0d, command %0d (word %0d): %s",
               $realtime, pix_cycle, command_number, command_offset, text);
    end
  endfunction

  // The first $error ends a Verilator run, so it is called once, after the
  // verdict line.
  task automatic finish_run();
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    $display("summary: %0d commands, %0d passes, %0d resets, %0d host words in, %0d out (%0d statuses, %0d results)",
             command_number, pass_count, resets_issued, host_in_taken, host_out_taken,
             statuses_seen, results_seen);
    if (go_on_waits != 0) begin
      $display("note: %0d of %0d WAITs that go on after a mismatch found failures", go_on_failed, go_on_waits);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check failures, first: %s", errors, first_error);
      $error("%0d check failures", errors);
    end
    $finish;
  endtask

  // The calling process is parked so that nothing runs after the verdict
  task automatic abort(string text);
    fail(text);
    finish_run();
    forever @(posedge clk_host);
  endtask

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------

  logic [31:0] case_words [CASE_WORDS];
  logic [31:0] case_check [CASE_WORDS];
  int          case_length = 0;
  string       test_name   = "";
  longint      watchdog    = WATCHDOG_CAP;

  task automatic load_case();
    string path;
    int    handle;

    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test=NAME given");
    end
    path   = {"tests/cases/", test_name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort($sformatf("case file %s cannot be opened", path));
    end
    $fclose(handle);

    // Load twice over different fills to find the words the file holds
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
      case_check[i] = '1;
    end
    $readmemh(path, case_words);
    $readmemh(path, case_check);
    case_length = 0;
    for (int i = 0; i < CASE_WORDS; i++) begin
      if (case_words[i] != '0 || case_check[i] != '1) begin
        case_length = i + 1;
      end
    end
    if (case_length == 0) begin
      abort($sformatf("case file %s holds no words", path));
    end
    if (case_length == CASE_WORDS) begin
      abort($sformatf("case file %s is longer than %0d words", path, CASE_WORDS));
    end
  endtask

  function automatic int command_words(int offset);
    logic [31:0] header;

    header = case_words[offset];
    case (header[31:24])
      OP_END:           return 1;
      OP_HOST:          return 1 + int'(header[23:0]);
      OP_EXPECT_STATUS: return 2;
      OP_PASS:          return 4 + 6 * int'(case_words[offset + 3]);
      OP_EXPECT_RESULT: return 8;
      OP_WAIT:          return 1;
      OP_RESET:         return 2;
      OP_OUT_READY:     return 1;
      OP_IDLE:          return 1;
      OP_HOST_TRIGGER:  return 2 + int'(header[23:0]);
      OP_FIGURES:       return 1;
      OP_AFTER_PASS:    return 1;
      OP_SOP_HOST:      return 2 + int'(header[7:0]);
      OP_CLOCK:         return 1;
      default:          return 0;
    endcase
  endfunction

  // Walk the commands once before the run, to reject a malformed file and
  // to bound the run for the watchdog.
  task automatic scan_case();
    int          offset;
    int          length;
    logic [31:0] header;
    logic [31:0] argument;
    longint      budget;

    offset = 0;
    budget = WATCHDOG_MARGIN;
    forever begin
      if (offset >= case_length) begin
        abort($sformatf("case file ends at word %0d without the end word", offset));
      end
      header   = case_words[offset];
      argument = {8'h00, header[23:0]};
      length   = command_words(offset);
      if (length == 0) begin
        abort($sformatf("unknown opcode %02h at word %0d", header[31:24], offset));
      end
      if (header[31:24] == OP_PASS && case_words[offset + 3] > MAX_BODIES) begin
        abort($sformatf("pass at word %0d has %0d bodies, more than %0d",
                        offset, case_words[offset + 3], MAX_BODIES));
      end
      if (header[31:24] == OP_HOST_TRIGGER && case_words[offset + 1] > argument) begin
        abort($sformatf("host trigger at word %0d fires after word %0d of %0d",
                        offset, case_words[offset + 1], argument));
      end
      if (header[31:24] == OP_SOP_HOST && argument[15:8] >= argument[7:0]) begin
        abort($sformatf("SOP_HOST at word %0d sends %0d of %0d words ahead",
                        offset, argument[15:8], argument[7:0]));
      end
      if (header == '0) begin
        break;
      end
      if (offset + length > case_length) begin
        abort($sformatf("command at word %0d runs past the end of the file", offset));
      end

      case (header[31:24])
        OP_HOST:          budget += 200 * longint'(argument);
        OP_EXPECT_STATUS: budget += 1024 * longint'(argument);
        OP_PASS:          budget += 2 * longint'(argument) * (LINE_WORDS + longint'(case_words[offset + 1][15:0]));
        OP_WAIT:          budget += 1024 * longint'(argument[22:0]);
        OP_OUT_READY:     budget += 3 * longint'(argument[23:8]);
        OP_RESET:         budget += 200 + 3 * longint'(argument[23:16]) + 3 * longint'(case_words[offset + 1]);
        OP_IDLE:          budget += longint'(argument);
        OP_HOST_TRIGGER:  budget += 200 * longint'(argument);
        OP_AFTER_PASS:    budget += longint'(argument);
        OP_SOP_HOST:      budget += 200 * longint'(argument[7:0]) + longint'(case_words[offset + 1]);
        default:          ;
      endcase
      offset += length;
    end

    if (offset + 1 < case_length) begin
      abort($sformatf("case file holds %0d words after the end word", case_length - offset - 1));
    end
    watchdog = (budget < WATCHDOG_CAP) ? budget : WATCHDOG_CAP;
  endtask

  always @(posedge clk_pix) begin
    if (pix_cycle >= watchdog) begin
      abort($sformatf("watchdog: run not finished after %0d clk_pix cycles", watchdog));
    end
  end

  // --------------------------------------------------------------------------
  // Scene and pixel stream
  // --------------------------------------------------------------------------

  body_t  bodies [MAX_BODIES];
  int     body_count     = 0;
  longint scene_seed     = 0;
  int     active [MAX_BODIES];
  longint active_first [MAX_BODIES];
  longint active_last [MAX_BODIES];
  int     active_count   = 0;

  bit     pass_running   = 1'b0;
  bit     pass_release   = 1'b0;
  bit     pass_held      = 1'b0;
  int     sop_pass       = -1;
  longint line_end [int];
  longint pass_end [int];
  longint pass_end_stalls [int];

  realtime sop_driven = 0;

  // Column range within reach of each body near the line, so that a pixel
  // needs two compares a body
  function automatic void select_bodies(int line);
    active_count = 0;
    for (int b = 0; b < body_count; b++) begin
      if (near_line(bodies[b], line)) begin
        active[active_count]       = b;
        active_first[active_count] = -((reach(bodies[b]) - bodies[b].bx) >>> 6);
        active_last[active_count]  = (bodies[b].bx + reach(bodies[b])) >>> 6;
        active_count++;
      end
    end
  endfunction

  function automatic logic [31:0] render_beat(int line, int beat);
    logic [31:0] word;
    longint      x;
    longint      level;
    longint      body;

    word = '0;
    for (int i = 0; i < 4; i++) begin
      x     = 4 * beat + i;
      level = 200;
      for (int j = 0; j < active_count; j++) begin
        if (x >= active_first[j] && x <= active_last[j]) begin
          body = body_level(bodies[active[j]], x, line);
          if (body < level) begin
            level = body;
          end
        end
      end
      word[8*i +: 8] = pixel(level, x, line, scene_seed);
    end
    return word;
  endfunction

  // Flags and data are random while pix_valid is low
  task automatic pixel_idle();
    @(negedge clk_pix);
    pix_valid = 1'b0;
    pix_sop   = 1'($urandom);
    pix_sol   = 1'($urandom);
    pix_eop   = 1'($urandom);
    pix_data  = $urandom;
  endtask

  task automatic stream_pass(int number, int lines, int gap, bit random_beats, bit hold, bit single,
                             bit open_end, int last_beats, int short_line);
    int beats;
    int short_at;

    short_at = (short_line == 0) ? lines - 1 : short_line - 1;

    if (hold) begin
      wait (pass_release);
      pass_release = 1'b0;
    end

    // One beat that both starts and ends the pass
    if (single) begin
      select_bodies(0);
      @(negedge clk_pix);
      pix_valid = 1'b1;
      pix_sop   = 1'b1;
      pix_sol   = 1'b1;
      pix_eop   = 1'b1;
      pix_data  = render_beat(0, 0);
      sop_pass   = number;
      sop_driven = $realtime;
      line_end[number * LINES_PER_PASS] = pix_cycle + 1;
    end

    for (int line = 0; line < lines && !single; line++) begin
      select_bodies(line);
      beats = (line == short_at && last_beats != 0) ? last_beats : LINE_WORDS;
      for (int beat = 0; beat < beats; beat++) begin
        if (random_beats && $urandom_range(0, 15) == 0) begin
          repeat ($urandom_range(1, 2)) begin
            pixel_idle();
          end
        end
        @(negedge clk_pix);
        pix_valid = 1'b1;
        pix_sop   = (line == 0 && beat == 0);
        pix_sol   = (beat == 0);
        pix_eop   = (line == lines - 1 && beat == beats - 1 && !open_end);
        pix_data  = render_beat(line, beat);
        if (line == 0 && beat == 0) begin
          sop_pass   = number;
          sop_driven = $realtime;
        end
      end
      line_end[number * LINES_PER_PASS + line] = pix_cycle + 1;
      if (line < lines - 1) begin
        repeat (gap) begin
          pixel_idle();
        end
      end
    end

    pass_end[number]        = pix_cycle + 1;
    pass_end_stalls[number] = out_stalls;
    @(negedge clk_pix);
    pix_valid    = 1'b0;
    pix_sop      = 1'b0;
    pix_sol      = 1'b0;
    pix_eop      = 1'b0;
    pass_running = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Host input
  // --------------------------------------------------------------------------

  task automatic send_word(logic [31:0] word, bit random_idle);
    int idle;

    idle = 0;
    if (random_idle && $urandom_range(0, 1) == 1) begin
      idle = $urandom_range(1, 3);
    end
    repeat (idle) begin
      @(negedge clk_host);
      host_in_valid = 1'b0;
      host_in_data  = $urandom;
    end

    @(negedge clk_host);
    offer_word(word);
  endtask

  task automatic offer_word(logic [31:0] word);
    host_in_valid = 1'b1;
    host_in_data  = word;
    do begin
      @(posedge clk_host);
    end while (host_in_ready !== 1'b1);
    host_in_taken++;

    if (trigger_after > 0 && host_in_taken - trigger_base == longint'(trigger_after)) begin
      pass_release  = 1'b1;
      trigger_after = -1;
    end
  endtask

  task automatic end_words();
    @(negedge clk_host);
    host_in_valid = 1'b0;
    host_in_data  = $urandom;
  endtask

  // --------------------------------------------------------------------------
  // Host output ready
  // --------------------------------------------------------------------------

  always @(negedge clk_host) begin
    case (out_ready_mode)
      0:       host_out_ready = 1'b0;
      2:       host_out_ready = ($urandom_range(0, 3) != 0);
      default: host_out_ready = 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  bit     power_on      = 1'b0;
  int     pix_holds     = 0;
  int     host_holds    = 0;
  int     resets_armed  = 0;

  task automatic hold_reset(bit pix, bit host, int extra);
    if (pix) begin
      pix_holds++;
      rst_pix_n = 1'b0;
    end
    if (host) begin
      host_holds++;
      rst_host_n = 1'b0;
    end
    resets_issued++;

    fork
      repeat (8) @(posedge clk_pix);
      repeat (8) @(posedge clk_host);
    join
    repeat (extra) @(posedge clk_host);
    host_quarter();

    if (pix) begin
      pix_holds--;
      if (pix_holds == 0) begin
        rst_pix_n = 1'b1;
      end
    end
    if (host) begin
      host_holds--;
      if (host_holds == 0) begin
        rst_host_n = 1'b1;
      end
    end
  endtask

  task automatic armed_reset(bit pix, bit host, int trigger, longint count, int extra);
    longint target;

    case (trigger)
      1: begin
        target = host_in_taken + count;
        wait (host_in_taken >= target);
        host_quarter();
      end
      2: begin
        target = host_out_taken + count;
        wait (host_out_taken >= target);
        host_quarter();
      end
      3: begin
        repeat (count) @(posedge clk_pix);
        @(negedge clk_pix);
      end
      default: begin
        repeat (count) @(posedge clk_host);
        host_quarter();
      end
    endcase
    resets_armed--;
    hold_reset(pix, host, extra);
  endtask

  // --------------------------------------------------------------------------
  // Host output monitor
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0][31:0] words;
    longint           start;
    longint           arrival;
  } packet_t;

  logic [31:0] packet [6]        = '{default: '0};
  int          packet_fill      = 0;
  longint      packet_start     = 0;
  int          packet_length    = 0;
  bit          await_reset      = 1'b0;
  int          pix_reset_edges  = 0;
  bit          quiet_before     = 1'b0;
  bit          both_high_before = 1'b0;
  int          release_edges    = 0;
  bit          ready_seen       = 1'b1;
  bit          held_valid       = 1'b0;
  logic [31:0] held_data        = '0;
  longint      held_resets      = 0;

  logic [31:0] statuses [$];
  packet_t     parked [$];

  function automatic void check_reserved(logic [31:0] word, logic [31:0] named, int index);
    if ((word & ~named) != '0) begin
      fail($sformatf("word %0d of a packet (%08h) has bits set outside its fields", index, word));
    end
  endfunction

  function automatic void packet_done();
    packet_t received;

    if (packet[0][30:28] == 3'd2) begin
      statuses_seen++;
      check_reserved(packet[0], 32'hFFF8_03FF, 0);
      if (await_reset && packet[0][27:24] != 4'd0) begin
        fail($sformatf("first packet after a reset is status %08h, not RESET", packet[0]));
      end
      await_reset = 1'b0;
      statuses.push_back(packet[0]);
      return;
    end

    check_reserved(packet[0], 32'hFFFF_FF00, 0);
    check_reserved(packet[1], 32'h01FF_01FF, 1);
    check_reserved(packet[2], 32'h000F_FFFF, 2);
    check_reserved(packet[3], 32'h000F_FFFF, 3);
    check_reserved(packet[4], 32'h0003_FFFF, 4);
    check_reserved(packet[5], 32'h7FFF_FFFF, 5);
    if (packet[0][14:12] > 3'd5) begin
      fail($sformatf("result %08h has result status %0d", packet[0], packet[0][14:12]));
    end
    if (packet[0][11:8] > 4'd8) begin
      fail($sformatf("result %08h has %0d iterations", packet[0], packet[0][11:8]));
    end
    if (await_reset) begin
      fail($sformatf("first packet after a reset is result %08h, not RESET", packet[0]));
    end
    await_reset = 1'b0;

    for (int i = 0; i < 6; i++) begin
      received.words[i] = packet[i];
    end
    received.start   = packet_start;
    received.arrival = pix_cycle;
    results_seen++;
    if (!match_result(received)) begin
      parked.push_back(received);
    end
  endfunction

  function automatic void take_word(logic [31:0] word);
    host_out_taken++;

    if (word[31]) begin
      if (packet_fill != 0) begin
        fail($sformatf("packet %08h cut after %0d of %0d words by %08h",
                       packet[0], packet_fill, packet_length, word));
      end
      packet[0]    = word;
      packet_fill  = 1;
      packet_start = pix_cycle;
      case (word[30:28])
        3'd1: packet_length = 6;
        3'd2: packet_length = 1;
        default: begin
          fail($sformatf("packet header %08h has type %0d", word, word[30:28]));
          packet_fill = 0;
          await_reset = 1'b0;
          return;
        end
      endcase
    end else begin
      if (packet_fill == 0) begin
        fail($sformatf("word %08h without a start mark outside a packet", word));
        return;
      end
      if (await_reset) begin
        fail($sformatf("word %08h after a reset before any RESET status", word));
      end
      packet[packet_fill] = word;
      packet_fill++;
    end

    if (packet_fill == packet_length) begin
      packet_done();
      packet_fill = 0;
    end
  endfunction

  // Outputs are sampled as they were before the edge
  always @(posedge clk_host) begin
    bit quiet;
    bit both_high;

    if (!host_out_ready) begin
      out_stalls++;
    end

    // Reset episodes as the host side must see them
    if (!rst_pix_n) begin
      if (pix_reset_edges < PIX_RESET_EDGES) begin
        pix_reset_edges++;
      end
    end else begin
      pix_reset_edges = 0;
    end
    quiet     = !rst_host_n || pix_reset_edges >= PIX_RESET_EDGES;
    both_high = rst_host_n && rst_pix_n;

    if ($isunknown(host_in_ready) || $isunknown(host_out_valid)) begin
      fail($sformatf("host_in_ready %b or host_out_valid %b unknown", host_in_ready, host_out_valid));
    end
    if (host_out_valid === 1'b1 && $isunknown(host_out_data)) begin
      fail($sformatf("host_out_data %h unknown while valid", host_out_data));
    end

    if (quiet) begin
      if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0) begin
        fail($sformatf("host_in_ready %b, host_out_valid %b while a reset is held",
                       host_in_ready, host_out_valid));
      end
      if (!quiet_before) begin
        if (packet_fill != 0) begin
          $display("note at %0.3f ns: packet %08h cut by a reset after %0d words",
                   $realtime, packet[0], packet_fill);
        end
        packet_fill = 0;
        await_reset = 1'b1;
      end
    end
    quiet_before = quiet;

    // Rise of host_in_ready after the later reset release
    if (both_high && !both_high_before) begin
      release_edges = 0;
      ready_seen    = 1'b0;
    end
    both_high_before = both_high;
    if (both_high && !ready_seen) begin
      release_edges++;
      if (host_in_ready === 1'b1) begin
        ready_seen = 1'b1;
      end else if (release_edges >= READY_RISE_EDGES) begin
        fail($sformatf("host_in_ready not high %0d clk_host cycles after reset release",
                       READY_RISE_EDGES - 1));
        ready_seen = 1'b1;
      end
    end

    // A word offered and not taken must be held
    if (held_valid && held_resets == resets_issued && both_high) begin
      if (host_out_valid !== 1'b1) begin
        fail($sformatf("host_out_valid fell before word %08h was taken", held_data));
      end else if (host_out_data !== held_data) begin
        fail($sformatf("host_out_data changed from %08h to %08h before it was taken",
                       held_data, host_out_data));
      end
    end
    held_valid  = host_out_valid === 1'b1 && host_out_ready !== 1'b1;
    held_data   = host_out_data;
    held_resets = resets_issued;

    if (host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
      take_word(host_out_data);
    end
  end

  // host_in_ready and host_out_valid change only on a clk_host edge, or as
  // rst_host_n asserts
  always @(host_in_ready or host_out_valid) begin
    if ($time > 0 && !at_host_edge() && rst_host_n) begin
      fail($sformatf("host_in_ready %b or host_out_valid %b changed between clk_host edges",
                     host_in_ready, host_out_valid));
    end
  end

  // --------------------------------------------------------------------------
  // Expected results and figures
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0][31:0] words;
    int               set;
    int               alternative;
    bit               optional;
    bit               timed;
    int               pass;
    int               last_line;
    bit               consumed;
    bit               any;
  } expect_t;

  expect_t expects [$];
  bit      ruled_out [256][256];
  bit      set_used [256];

  longint      window_cycles = -1;
  logic [31:0] window_worst  = '0;
  int          window_pass   = 0;
  longint      window_line   = 0;
  longint      window_start  = 0;
  longint  pass_last_word [int];
  longint  pass_last_stalls [int];

  function automatic string words_text(logic [5:0][31:0] words);
    return $sformatf("%08h %08h %08h %08h %08h %08h",
                     words[0], words[1], words[2], words[3], words[4], words[5]);
  endfunction

  function automatic void record_arrival(expect_t entry, longint start, longint arrival);
    longint key;

    if (!pass_last_word.exists(entry.pass) || pass_last_word[entry.pass] < arrival) begin
      pass_last_word[entry.pass]   = arrival;
      pass_last_stalls[entry.pass] = out_stalls;
    end
    if (entry.timed) begin
      key = longint'(entry.pass) * LINES_PER_PASS + entry.last_line;
      if (!line_end.exists(int'(key))) begin
        fail($sformatf("timed result %08h names pass %0d line %0d, which was not streamed",
                       entry.words[0], entry.pass, entry.last_line));
      end else if (arrival - line_end[int'(key)] > window_cycles) begin
        window_cycles = arrival - line_end[int'(key)];
        window_worst  = entry.words[0];
        window_pass   = entry.pass;
        window_line   = line_end[int'(key)];
        window_start  = start;
      end
    end
  endfunction

  // An expectation without content holds any result packet of its window
  // and generation
  function automatic bit holds(expect_t entry, logic [5:0][31:0] words);
    if (entry.any) begin
      return entry.words[0][31:15] == words[0][31:15];
    end
    return entry.words == words;
  endfunction

  // A packet matches an expectation of equal words whose alternative is still
  // open. Within a set, every open alternative that holds the packet stays
  // open and the others are ruled out.
  function automatic bit match_result(packet_t received);
    int            plain;
    int            set;
    bit [255:0]    holders;
    int            first [256];

    plain = -1;
    set   = 256;
    for (int i = 0; i < expects.size(); i++) begin
      if (!expects[i].consumed && holds(expects[i], received.words)) begin
        if (expects[i].set == 0) begin
          if (plain < 0) begin
            plain = i;
          end
        end else if (!ruled_out[expects[i].set][expects[i].alternative] && expects[i].set < set) begin
          set = expects[i].set;
        end
      end
    end

    if (plain >= 0) begin
      expects[plain].consumed = 1'b1;
      record_arrival(expects[plain], received.start, received.arrival);
      return 1'b1;
    end
    if (set == 256) begin
      return 1'b0;
    end

    holders = '0;
    for (int i = 0; i < expects.size(); i++) begin
      if (!expects[i].consumed && holds(expects[i], received.words) && expects[i].set == set
          && !ruled_out[set][expects[i].alternative] && !holders[expects[i].alternative]) begin
        holders[expects[i].alternative] = 1'b1;
        first[expects[i].alternative]   = i;
      end
    end
    for (int a = 0; a < 256; a++) begin
      if (holders[a]) begin
        expects[first[a]].consumed = 1'b1;
        record_arrival(expects[first[a]], received.start, received.arrival);
      end else begin
        ruled_out[set][a] = 1'b1;
      end
    end
    return 1'b1;
  endfunction

  function automatic void retry_parked();
    packet_t waiting [$];

    waiting = parked;
    parked.delete();
    foreach (waiting[i]) begin
      if (!match_result(waiting[i])) begin
        parked.push_back(waiting[i]);
      end
    end
  endfunction

  // Every plain mandatory packet arrived, and every set has an open
  // alternative whose mandatory packets all arrived
  function automatic bit expects_met();
    bit [255:0] open_alternatives;
    bit [255:0] short_alternatives;

    foreach (expects[i]) begin
      if (expects[i].set == 0 && !expects[i].optional && !expects[i].consumed) begin
        return 1'b0;
      end
    end
    for (int s = 1; s < 256; s++) begin
      if (set_used[s]) begin
        open_alternatives  = '0;
        short_alternatives = '0;
        foreach (expects[i]) begin
          if (expects[i].set == s && !ruled_out[s][expects[i].alternative]) begin
            open_alternatives[expects[i].alternative] = 1'b1;
            if (!expects[i].optional && !expects[i].consumed) begin
              short_alternatives[expects[i].alternative] = 1'b1;
            end
          end
        end
        if ((open_alternatives & ~short_alternatives) == '0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void list_missing(bit missing);
    int    shown;
    string state;

    shown = 0;
    foreach (expects[i]) begin
      if (missing && !expects[i].consumed && !expects[i].optional && shown < 12) begin
        state = "open";
        if (expects[i].set != 0 && ruled_out[expects[i].set][expects[i].alternative]) begin
          state = "ruled out";
        end
        $display("  missing   set %0d alt %0d (%s) pass %0d: %s", expects[i].set,
                 expects[i].alternative, state, expects[i].pass, words_text(expects[i].words));
        shown++;
      end
    end
    if (packet_fill != 0) begin
      $display("  incomplete packet %08h, %0d of %0d words", packet[0], packet_fill, packet_length);
    end
    foreach (parked[i]) begin
      if (i < 12) begin
        $display("  unmatched at cycle %0d: %s", parked[i].arrival, words_text(parked[i].words));
        foreach (expects[j]) begin
          if (expects[j].words[0] == parked[i].words[0]) begin
            $display("    expected set %0d alt %0d:   %s", expects[j].set, expects[j].alternative,
                     words_text(expects[j].words));
          end
        end
      end
    end
  endfunction

  function automatic string unmatched_text(packet_t received);
    foreach (expects[j]) begin
      if (holds(expects[j], received.words) && expects[j].set != 0 && !expects[j].consumed) begin
        return $sformatf("result %s is in alternative %0d of set %0d, which earlier packets ruled out",
                         words_text(received.words), expects[j].alternative, expects[j].set);
      end
    end
    foreach (expects[j]) begin
      if (expects[j].words[0] == received.words[0] && !expects[j].consumed) begin
        return $sformatf("result %s differs from expected %s", words_text(received.words),
                         words_text(expects[j].words));
      end
    end
    return $sformatf("unexpected result %s", words_text(received.words));
  endfunction

  function automatic void clear_expects();
    expects.delete();
    for (int s = 0; s < 256; s++) begin
      set_used[s] = 1'b0;
      for (int a = 0; a < 256; a++) begin
        ruled_out[s][a] = 1'b0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // The first word is offered at once, so that after a reset it is taken
  // in the first cycle that host_in_ready is high
  task automatic do_host(int offset, int count);
    for (int i = 0; i < count; i++) begin
      send_word(case_words[offset + i], i > 0);
    end
    end_words();
  endtask

  task automatic do_expect_status(logic [31:0] expected, longint timeout);
    longint      deadline;
    logic [31:0] got;

    deadline = pix_cycle + timeout;
    while (statuses.size() == 0) begin
      if (pix_cycle >= deadline) begin
        abort($sformatf("no status packet within %0d clk_pix cycles, expected %08h",
                        timeout, expected));
      end
      @(posedge clk_host);
    end
    got = statuses.pop_front();
    if (got !== expected) begin
      fail($sformatf("status %08h, expected %08h", got, expected));
    end
  endtask

  task automatic do_pass(int offset, int lines);
    logic [31:0] gap;
    int          count;
    int          number;
    string       ending;

    // One pass at a time
    wait (!pass_running);

    gap        = case_words[offset];
    scene_seed = longint'(signed'(case_words[offset + 1]));
    count      = int'(case_words[offset + 2]);
    body_count = count;
    for (int b = 0; b < count; b++) begin
      bodies[b].bx = longint'(signed'(case_words[offset + 3 + 6 * b]));
      bodies[b].by = longint'(signed'(case_words[offset + 4 + 6 * b]));
      bodies[b].bc = longint'(signed'(case_words[offset + 5 + 6 * b]));
      bodies[b].bs = longint'(signed'(case_words[offset + 6 + 6 * b]));
      bodies[b].ba = longint'(signed'(case_words[offset + 7 + 6 * b]));
      bodies[b].bb = longint'(signed'(case_words[offset + 8 + 6 * b]));
    end
    if (lines < 1 || lines > LINES_PER_PASS || (gap[18] && lines != 1)) begin
      abort($sformatf("pass of %0d lines", lines));
    end
    if (gap[18] && gap[31:19] != '0) begin
      abort("a one-beat pass with an open end or a short line");
    end
    if (gap[31:28] != '0 && (gap[27:20] == '0 || int'(gap[31:28]) > lines)) begin
      abort($sformatf("short line %0d in a pass of %0d lines", int'(gap[31:28]) - 1, lines));
    end

    // Arguments of a forked call are read when it starts, so the pass
    // number is taken first
    number       = pass_count;
    pass_count   = pass_count + 1;
    pass_running = 1'b1;
    pass_held    = gap[17];
    if (gap[31:28] != '0) begin
      $display("note: pass %0d of %0d lines, line %0d of %0d beats ended by pix_sol", number, lines,
               int'(gap[31:28]) - 1, int'(gap[27:20]));
    end else if (gap[19] || gap[27:20] != '0) begin
      ending = gap[19] ? "without pix_eop" : "with pix_eop";
      $display("note: pass %0d of %0d lines, last line %0d beats, ends %s", number, lines,
               (gap[27:20] != '0) ? int'(gap[27:20]) : LINE_WORDS, ending);
    end
    fork
      stream_pass(number, lines, int'(gap[15:0]), gap[16], gap[17], gap[18], gap[19], int'(gap[27:20]), int'(gap[31:28]));
    join_none
  endtask

  task automatic do_expect_result(int offset, logic [23:0] argument);
    expect_t     entry;
    logic [31:0] info;

    info = case_words[offset];
    for (int i = 0; i < 6; i++) begin
      entry.words[i] = case_words[offset + 1 + i];
    end
    entry.set         = int'(argument[7:0]);
    entry.alternative = int'(argument[15:8]);
    entry.optional    = info[16];
    entry.timed       = info[17];
    entry.pass        = int'(info[31:20]);
    entry.last_line   = int'(info[11:0]);
    entry.consumed    = 1'b0;
    entry.any         = info[18];
    if (entry.words[0][31:28] != 4'b1001) begin
      abort($sformatf("expected result %08h is not a result header", entry.words[0]));
    end
    expects.push_back(entry);
    set_used[entry.set] = 1'b1;
    retry_parked();
  endtask

  // With go_on, packets that match nothing are counted as failures and the
  // case goes on once every expected packet has its counterpart. A time-out
  // still ends the run.
  task automatic do_wait(longint timeout, bit go_on);
    longint deadline;
    int     calm;
    int     errors_before;

    deadline      = pix_cycle + timeout;
    errors_before = errors;
    while (pass_running || !expects_met()) begin
      if (parked.size() != 0 && !go_on) begin
        list_missing(1'b0);
        abort(unmatched_text(parked[0]));
      end
      if (go_on && !pass_running && parked.size() != 0 && parked.size() >= mandatory_open()) begin
        break;
      end
      if (pix_cycle >= deadline) begin
        list_missing(1'b1);
        if (pass_running) begin
          abort($sformatf("WAIT timed out after %0d clk_pix cycles with the pass still streaming", timeout));
        end
        abort($sformatf("WAIT timed out after %0d clk_pix cycles with packets missing", timeout));
      end
      @(posedge clk_host);
    end

    // Let a packet in flight finish before judging
    calm = 0;
    while (calm < SETTLE_EDGES) begin
      @(posedge clk_host);
      calm = (packet_fill == 0) ? calm + 1 : 0;
      if (pix_cycle >= deadline + 4 * SETTLE_EDGES) begin
        break;
      end
    end

    if (packet_fill != 0) begin
      fail($sformatf("packet %08h incomplete at WAIT", packet[0]));
    end
    foreach (statuses[i]) begin
      fail($sformatf("unexpected status packet %08h", statuses[i]));
    end
    statuses.delete();
    if (parked.size() != 0) begin
      list_missing(1'b0);
      foreach (parked[i]) begin
        fail(unmatched_text(parked[i]));
      end
    end
    // A packet that differs has its expectation left open, so only a
    // shortfall beyond the parked packets is reported as missing
    if (go_on && mandatory_open() > parked.size()) begin
      list_missing(1'b1);
      fail($sformatf("%0d expected packets missing at WAIT", mandatory_open() - parked.size()));
    end
    parked.delete();
    clear_expects();
    if (go_on) begin
      go_on_waits++;
      if (errors != errors_before) begin
        go_on_failed++;
        $display("note: WAIT after passes %0d to %0d found %0d failures",
                 waited_passes, pass_count - 1, errors - errors_before);
      end
    end
    waited_passes = pass_count;
  endtask

  function automatic int mandatory_open();
    int count;

    count = 0;
    foreach (expects[i]) begin
      if (!expects[i].consumed && !expects[i].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic do_after_pass(int cycles);
    wait (!pass_running);
    repeat (cycles) @(posedge clk_pix);
  endtask

  // The first words go at once, and a held pass is released after them.
  // The others are offered back to back from the given number of clk_pix
  // edges after the edge that takes the pix_sop beat of the latest pass.
  task automatic do_sop_host(int offset, int count, int ahead);
    int      delay;
    int      number;
    realtime sop_edge;

    delay  = int'(case_words[offset]);
    number = pass_count - 1;
    for (int i = 0; i < ahead; i++) begin
      send_word(case_words[offset + 1 + i], 1'b0);
    end
    if (ahead > 0) begin
      end_words();
    end
    if (pass_held) begin
      pass_held    = 1'b0;
      pass_release = 1'b1;
    end

    wait (sop_pass == number);
    if ($realtime != sop_driven) begin
      abort($sformatf("SOP_HOST of pass %0d starts after its pix_sop beat", number));
    end
    @(posedge clk_pix);
    sop_edge = $realtime;
    repeat (delay) @(posedge clk_pix);

    // Offered between clk_host edges, which never meet clk_pix edges
    offer_word(case_words[offset + 1 + ahead]);
    $display("note: pass %0d, host word %08h taken %0.2f clk_pix cycles after the pix_sop beat (%0.2f ns period)",
             number, case_words[offset + 1 + ahead], ($realtime - sop_edge) / period_ns, period_ns);
    for (int i = ahead + 1; i < count; i++) begin
      send_word(case_words[offset + 1 + i], 1'b0);
    end
    end_words();
  endtask

  task automatic do_clock(int period_ps);
    if (period_ps == 0) begin
      period_ns = stated_ns;
    end else begin
      period_ns = real'(period_ps) / 1000.0;
    end
    $display("note: clk_pix period %0.3f ns from clk_pix cycle %0d", period_ns, pix_cycle);
  endtask

  task automatic do_reset(logic [23:0] argument, longint count);
    bit pix;
    bit host;
    int trigger;
    int extra;

    pix     = argument[0];
    host    = argument[1];
    trigger = int'(argument[7:4]);
    extra   = int'(argument[23:16]);
    if (!pix && !host) begin
      abort("RESET names neither reset");
    end
    if (trigger > 4) begin
      abort($sformatf("RESET trigger %0d", trigger));
    end
    if (trigger == 0) begin
      if (power_on) begin
        pix  = 1'b1;
        host = 1'b1;
      end
      power_on = 1'b0;
      host_quarter();
      hold_reset(pix, host, extra);
    end else begin
      resets_armed++;
      fork
        armed_reset(pix, host, trigger, count, extra);
      join_none
    end
  endtask

  task automatic do_host_trigger(int offset, int count);
    int after;

    after = int'(case_words[offset]);
    if (after == 0) begin
      pass_release = 1'b1;
    end else begin
      trigger_after = after;
      trigger_base  = host_in_taken;
    end
    for (int i = 0; i < count; i++) begin
      send_word(case_words[offset + 1 + i], 1'b0);
    end
    end_words();
  endtask

  // A delayed change lets the next HOST command meet a stalled link
  task automatic do_out_ready(int mode, int delay);
    if (mode > 2) begin
      abort($sformatf("OUT_READY mode %0d", mode));
    end
    if (delay == 0) begin
      out_ready_mode = mode;
    end else begin
      ready_armed++;
      fork
        begin
          repeat (delay) @(posedge clk_host);
          out_ready_mode = mode;
          ready_armed--;
        end
      join_none
    end
  endtask

  task automatic do_figures();
    longint tail;
    longint cycles;
    int     measured;
    int     tail_pass;

    if (window_cycles < 0) begin
      fail("FIGURES: no timed result has arrived");
    end else begin
      $display("note: longest timed result %08h, window %0d of pass %0d, last line in cycle %0d, first word in %0d, last in %0d",
               window_worst, window_worst[27:23], window_pass, window_line, window_start,
               window_line + window_cycles);
      $display("FIGURE window_cycles %0d", window_cycles);
      if (window_cycles > WINDOW_LIMIT) begin
        fail($sformatf("window_cycles %0d above the limit of %0d", window_cycles, WINDOW_LIMIT));
      end
    end

    tail      = -1;
    tail_pass = 0;
    measured  = 0;
    foreach (pass_last_word[p]) begin
      if (pass_end.exists(p) && pass_last_word[p] > pass_end[p]) begin
        cycles = pass_last_word[p] - pass_end[p];
        if (pass_last_stalls[p] != pass_end_stalls[p]) begin
          $display("note: pass %0d tail of %0d cycles ran with host_out_ready stalls and is not counted",
                   p, cycles);
        end else begin
          measured++;
          if (cycles > tail) begin
            tail      = cycles;
            tail_pass = p;
          end
        end
      end
    end
    if (measured == 0) begin
      fail("FIGURES: no pass tail measured with host_out_ready high");
    end else begin
      $display("note: longest tail in pass %0d, last beat in cycle %0d", tail_pass, pass_end[tail_pass]);
      $display("FIGURE pass_tail_cycles %0d", tail);
      if (tail > PASS_TAIL_LIMIT) begin
        fail($sformatf("pass_tail_cycles %0d above the limit of %0d", tail, PASS_TAIL_LIMIT));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Interpreter
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] header;
    logic [23:0] argument;
    int          offset;

    clear_expects();
    load_case();
    scan_case();
    $display("case %s: %0d words, watchdog %0d clk_pix cycles", test_name, case_length, watchdog);

    // Both resets are low from power-on. A first RESET command that acts at
    // once takes over this hold and releases both, so that the case sees one
    // reset. Otherwise both are released before the first command.
    #1;
    rst_pix_n  = 1'b0;
    rst_host_n = 1'b0;
    header     = case_words[0];
    if (header[31:24] == OP_RESET && header[7:4] == 4'd0) begin
      power_on = 1'b1;
    end else begin
      hold_reset(1'b1, 1'b1, 0);
    end

    offset = 0;
    forever begin
      header         = case_words[offset];
      argument       = header[23:0];
      command_offset = offset;
      command_number++;
      if (header == '0) begin
        break;
      end

      case (header[31:24])
        OP_HOST:          do_host(offset + 1, int'(argument));
        OP_EXPECT_STATUS: do_expect_status(case_words[offset + 1], 1024 * longint'(argument));
        OP_PASS:          do_pass(offset + 1, int'(argument));
        OP_EXPECT_RESULT: do_expect_result(offset + 1, argument);
        OP_WAIT:          do_wait(1024 * longint'(argument[22:0]), argument[23]);
        OP_RESET:         do_reset(argument, longint'(case_words[offset + 1]));
        OP_OUT_READY:     do_out_ready(int'(argument[7:0]), int'(argument[23:8]));
        OP_IDLE:          repeat (argument) @(posedge clk_pix);
        OP_HOST_TRIGGER:  do_host_trigger(offset + 1, int'(argument));
        OP_FIGURES:       do_figures();
        OP_AFTER_PASS:    do_after_pass(int'(argument));
        OP_SOP_HOST:      do_sop_host(offset + 1, int'(argument[7:0]), int'(argument[15:8]));
        OP_CLOCK:         do_clock(int'(argument));
        default:          abort($sformatf("unknown opcode %02h", header[31:24]));
      endcase
      offset += command_words(offset);
    end

    // End of the case
    if (pass_running) begin
      fail("case ended with a pass still streaming");
    end
    if (resets_armed != 0) begin
      fail($sformatf("case ended with %0d armed resets that never fired", resets_armed));
    end
    if (ready_armed != 0) begin
      fail($sformatf("case ended with %0d delayed OUT_READY changes pending", ready_armed));
    end
    if (statuses.size() != 0 || parked.size() != 0 || !expects_met()) begin
      list_missing(1'b1);
      fail("case ended with packets unchecked");
    end
    finish_run();
  end

endmodule
