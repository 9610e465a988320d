// =============================================================================
// stream_ingest_tb.sv
// Unit testbench of the two stream ingest units
// =============================================================================

`timescale 1ns / 1ps

module stream_ingest_tb;
  import leros_ime_pkg::*;

  localparam real CLK_HALF = 3.3335;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic hold_next;

  int errors;
  int checks;
  int cycle;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  function automatic logic [63:0] beat_word(input int stream, input int index);
    return {8'(stream), 24'(index * 7 + 3), 32'(index)};
  endfunction

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [63:0]           cur_tdata;
  logic                  cur_tvalid;
  logic                  cur_tready;
  logic                  cur_tlast;
  logic                  cur_tuser;
  logic [MB_COUNT_W-1:0] search_mb;
  logic                  cur_check_valid;
  logic                  cur_check_frame_start;
  logic [3:0]            queue_a_en;
  logic [7:0]            queue_a_addr;
  logic [63:0]           queue_a_din;
  logic [MB_COUNT_W-1:0] mb_written;
  logic                  cur_err;

  logic [63:0]           ref_tdata;
  logic                  ref_tvalid;
  logic                  ref_tready;
  logic                  ref_tlast;
  logic                  ref_tuser;
  logic [STRIP_W-1:0]    search_strip;
  logic                  ref_check_valid;
  logic                  ref_check_frame_start;
  logic [7:0]            window_a_en;
  logic [7:0]            window_a_addr;
  logic [63:0]           window_a_din;
  logic [STRIP_W-1:0]    strips_written;
  logic                  ref_err;

  cur_ingest u_cur (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cur_tdata         (cur_tdata),
    .cur_tvalid        (cur_tvalid),
    .cur_tready        (cur_tready),
    .cur_tlast         (cur_tlast),
    .cur_tuser         (cur_tuser),
    .hold_next         (hold_next),
    .search_mb         (search_mb),
    .check_valid       (cur_check_valid),
    .check_frame_start (cur_check_frame_start),
    .queue_a_en        (queue_a_en),
    .queue_a_addr      (queue_a_addr),
    .queue_a_din       (queue_a_din),
    .mb_written        (mb_written),
    .cur_err           (cur_err)
  );

  ref_ingest u_ref (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ref_tdata         (ref_tdata),
    .ref_tvalid        (ref_tvalid),
    .ref_tready        (ref_tready),
    .ref_tlast         (ref_tlast),
    .ref_tuser         (ref_tuser),
    .hold_next         (hold_next),
    .search_strip      (search_strip),
    .check_valid       (ref_check_valid),
    .check_frame_start (ref_check_frame_start),
    .window_a_en       (window_a_en),
    .window_a_addr     (window_a_addr),
    .window_a_din      (window_a_din),
    .strips_written    (strips_written),
    .ref_err           (ref_err)
  );

  // Release 2.0 units on the same inputs, read through the hierarchy
  cur_ingest_release_2_0 u_old_cur (
    .clk               (clk),
    .rst_n             (rst_n),
    .cur_tdata         (cur_tdata),
    .cur_tvalid        (cur_tvalid),
    .cur_tlast         (cur_tlast),
    .cur_tuser         (cur_tuser),
    .hold_next         (hold_next),
    .search_mb         (search_mb),
    .check_valid       (cur_check_valid),
    .check_frame_start (cur_check_frame_start)
  );

  ref_ingest_release_2_0 u_old_ref (
    .clk               (clk),
    .rst_n             (rst_n),
    .ref_tdata         (ref_tdata),
    .ref_tvalid        (ref_tvalid),
    .ref_tlast         (ref_tlast),
    .ref_tuser         (ref_tuser),
    .hold_next         (hold_next),
    .search_strip      (search_strip),
    .check_valid       (ref_check_valid),
    .check_frame_start (ref_check_frame_start)
  );

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------

  // Rates are in percent of cycles with a beat offered. A source may stop on
  // the last beat of a unit, so that ready is judged when it idles there.
  int  cur_rate;
  int  ref_rate;
  int  cur_taken;
  int  ref_taken;
  int  cur_bad_last;
  int  ref_bad_user;
  bit  sources_on;
  bit  hold_seen;
  bit  scan_seen;
  int  cur_after_hold;
  int  ref_after_hold;
  int  cur_pause_beat;

  function automatic bit offer(input int rate);
    return sources_on && ($urandom_range(99) < rate);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_tvalid <= 1'b0;
      cur_taken  <= 0;
    end else begin
      automatic int next = cur_taken;
      if (cur_tvalid && cur_tready) begin
        next = cur_taken + 1;
        cur_taken <= next;
        if (hold_seen) begin
          cur_after_hold++;
        end
      end
      if (!cur_tvalid || cur_tready) begin
        cur_tvalid <= offer(cur_rate) && next != cur_pause_beat;
        cur_tdata  <= beat_word(1, next);
        cur_tlast  <= (next % 32 == 31) ^ (next == cur_bad_last);
        cur_tuser  <= next == 0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_tvalid <= 1'b0;
      ref_taken  <= 0;
    end else begin
      automatic int next = ref_taken;
      if (ref_tvalid && ref_tready) begin
        next = ref_taken + 1;
        ref_taken <= next;
        if (hold_seen) begin
          ref_after_hold++;
        end
      end
      if (!ref_tvalid || ref_tready) begin
        ref_tvalid <= offer(ref_rate);
        ref_tdata  <= beat_word(2, next);
        ref_tlast  <= next % 64 == 63;
        ref_tuser  <= (next == 0) || (next == ref_bad_user);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Search stand-in
  // ---------------------------------------------------------------------------

  // The search moves on only over units already written, at a rate in
  // percent of cycles. Rate 0 lets the queue and the band fill. With a row
  // width, the left strip moves by three at every row change, as it does at
  // column 0.
  int search_rate;
  int row_width;
  int row_step;
  int row_changes;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_mb    <= '0;
      search_strip <= '0;
      row_step     <= 0;
    end else begin
      if (search_mb < mb_written && $urandom_range(99) < search_rate) begin
        search_mb <= search_mb + 1'b1;
      end
      if (search_strip + 3 <= strips_written && $urandom_range(99) < search_rate) begin
        if (row_width > 0 && row_step == row_width - 1) begin
          search_strip <= search_strip + STRIP_W'(3);
          row_step     <= 0;
          row_changes++;
        end else begin
          search_strip <= search_strip + 1'b1;
          row_step     <= (row_width > 0) ? row_step + 1 : 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks at the macro write ports
  // ---------------------------------------------------------------------------

  int cur_written;
  int ref_written;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_written <= 0;
      ref_written <= 0;
    end else begin
      if (queue_a_en !== 4'b0000) begin
        automatic int beat = cur_written % 32;
        automatic int mb   = cur_written / 32;
        check(cur_written < cur_taken, $sformatf("queue write %0d before its beat was taken", cur_written));
        check(queue_a_en === (beat % 2 ? 4'b1100 : 4'b0011),
              $sformatf("queue enables %b for beat %0d", queue_a_en, cur_written));
        check(queue_a_addr === {4'(mb), 4'(beat / 2)},
              $sformatf("queue address %02h for beat %0d", queue_a_addr, cur_written));
        check(queue_a_din === beat_word(1, cur_written),
              $sformatf("queue data %016h for beat %0d", queue_a_din, cur_written));
        check(mb <= int'(search_mb) + 15, $sformatf("macroblock %0d written while the search is at %0d", mb, search_mb));
        check(mb_written == MB_COUNT_W'(mb), $sformatf("mb_written %0d during macroblock %0d", mb_written, mb));
        cur_written <= cur_written + 1;
      end
      if (window_a_en !== 8'b0) begin
        automatic int beat  = ref_written % 64;
        automatic int strip = ref_written / 64;
        check(ref_written < ref_taken, $sformatf("band write %0d before its beat was taken", ref_written));
        check(window_a_en === (8'b0000_0011 << (4 * (strip % 2) + 2 * (beat % 2))),
              $sformatf("band enables %b for beat %0d", window_a_en, ref_written));
        check(window_a_addr === {5'(beat / 2), 3'(strip / 2)},
              $sformatf("band address %02h for beat %0d", window_a_addr, ref_written));
        check(window_a_din === beat_word(2, ref_written),
              $sformatf("band data %016h for beat %0d", window_a_din, ref_written));
        check(strip <= int'(search_strip) + 15, $sformatf("strip %0d written while the search is at %0d", strip, search_strip));
        check(strips_written == STRIP_W'(strip), $sformatf("strips_written %0d during strip %0d", strips_written, strip));
        ref_written <= ref_written + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks of ready
  // ---------------------------------------------------------------------------

  // Ready may assume one beat more than was taken, so it must be high
  // whenever the unit of the beat after the next one has room. It is judged
  // against the search position of the cycle before, which it registered.
  logic [MB_COUNT_W-1:0] search_mb_before;
  logic [STRIP_W-1:0]    search_strip_before;
  int                    since_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 0;
    end else begin
      since_reset         <= since_reset + 1;
      search_mb_before    <= search_mb;
      search_strip_before <= search_strip;
    end
  end

  // The first negedge, at time 0, only sets clk
  always @(negedge clk) begin
    if ($time > 0 && (!rst_n || since_reset == 0)) begin
      if (cur_tready !== 1'b0 || ref_tready !== 1'b0) begin
        check(1'b0, "ready high in reset or in the first cycle after it");
      end
    end else if ($time > 0 && !hold_seen && !scan_seen) begin
      if ((cur_taken + 1) / 32 <= int'(search_mb_before) + 15 && cur_tready !== 1'b1) begin
        check(1'b0, $sformatf("cur_tready low with room, beat %0d, search at %0d", cur_taken, search_mb_before));
      end
      if ((ref_taken + 1) / 64 <= int'(search_strip_before) + 15 && ref_tready !== 1'b1) begin
        check(1'b0, $sformatf("ref_tready low with room, beat %0d, search at %0d", ref_taken, search_strip_before));
      end
    end
  end

  // Cycles with ready low at the full boundary, and cycles that take a
  // unit's last beat there, so that the run shows it reached both
  int cur_boundary_low;
  int cur_boundary_taken;

  always @(posedge clk) begin
    if (rst_n && !hold_seen && cur_taken % 32 == 31 && (cur_taken + 1) / 32 == int'(search_mb) + 16) begin
      cur_boundary_low   <= cur_boundary_low + int'(!cur_tready);
      cur_boundary_taken <= cur_boundary_taken + int'(cur_tvalid && cur_tready);
    end
  end

  // ---------------------------------------------------------------------------
  // Ports against release 2.0
  // ---------------------------------------------------------------------------

  // A value that release 2.0 leaves unknown is not judged. The counters move
  // in scan shift, so the comparison stops there until the next reset.
  bit compare_on;
  int differences;

  task automatic compare(input string name, input logic [63:0] value, input logic [63:0] old_value);
    if (!$isunknown(old_value)) begin
      differences += int'(value !== old_value);
      check(value === old_value, $sformatf("%s %0h, release 2.0 %0h", name, value, old_value));
    end
  endtask

  always @(negedge clk) begin
    if (compare_on) begin
      compare("cur_tready", cur_tready, u_old_cur.cur_tready);
      compare("queue_a_en", queue_a_en, u_old_cur.queue_a_en);
      compare("queue_a_addr", queue_a_addr, u_old_cur.queue_a_addr);
      compare("queue_a_din", queue_a_din, u_old_cur.queue_a_din);
      compare("mb_written", mb_written, u_old_cur.mb_written);
      compare("cur_err", cur_err, u_old_cur.cur_err);
      compare("ref_tready", ref_tready, u_old_ref.ref_tready);
      compare("window_a_en", window_a_en, u_old_ref.window_a_en);
      compare("window_a_addr", window_a_addr, u_old_ref.window_a_addr);
      compare("window_a_din", window_a_din, u_old_ref.window_a_din);
      compare("strips_written", strips_written, u_old_ref.strips_written);
      compare("ref_err", ref_err, u_old_ref.ref_err);
    end
  end

  // ---------------------------------------------------------------------------
  // Gate edges
  // ---------------------------------------------------------------------------

  // Each gated clock is high while clk is high exactly when its gate passed
  // the edge. A gate must pass an edge exactly when release 2.0 loads the
  // registers behind it, and every edge in reset and in scan shift.
  localparam int    GATES = 4;
  localparam string GATE_NAMES [GATES] = '{"macroblock count", "current frame mark", "strip count",
                                           "reference frame mark"};

  logic [GATES-1:0] gated_clocks;
  bit               monitor_on;
  int               reset_checks;
  int               shift_checks;
  int               gate_edges [GATES];

  assign gated_clocks = {u_ref.frame_mark_clk, u_ref.strip_clk, u_cur.frame_mark_clk, u_cur.mb_clk};

  always @(posedge clk) begin
    logic [GATES-1:0] wanted;
    logic             in_reset;
    logic             shift;

    if (monitor_on) begin
      in_reset = ~rst_n;
      shift    = scan_en;
      wanted   = {u_old_ref.taken & (u_old_ref.beat_q == 6'd0), u_old_ref.taken & u_old_ref.last_beat,
                  u_old_cur.taken & (u_old_cur.beat_q == 5'd0), u_old_cur.taken & u_old_cur.last_beat};
      #1;
      if ($isunknown(gated_clocks)) begin
        check(1'b0, $sformatf("gated clock unknown: %b", gated_clocks));
      end else if (in_reset === 1'b1) begin
        reset_checks++;
        check(gated_clocks == '1, $sformatf("gates closed in reset: %b", gated_clocks));
      end else if (shift === 1'b1) begin
        shift_checks++;
        check(gated_clocks == '1, $sformatf("gates closed in scan shift: %b", gated_clocks));
      end else begin
        for (int g = 0; g < GATES; g++) begin
          gate_edges[g] += int'(gated_clocks[g]);
          check(gated_clocks[g] === wanted[g],
                $sformatf("%s gate %s, release 2.0 %s", GATE_NAMES[g], gated_clocks[g] ? "passed the edge" : "closed",
                          wanted[g] ? "loads" : "holds"));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic core_reset();
    #(CLK_HALF / 3);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(CLK_HALF / 3);
    rst_n = 1'b1;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
    sources_on = 1'b0;
    repeat (6) @(posedge clk);
  endtask

  initial begin
    int cur_start;
    int ref_start;
    int cycle_start;
    int scan_mb;
    int scan_strips;
    int boundary_low_before;
    int boundary_taken_before;

    errors                = 0;
    checks                = 0;
    cur_boundary_low      = 0;
    cur_boundary_taken    = 0;
    cycle                 = 0;
    hold_next             = 1'b0;
    hold_seen             = 1'b0;
    scan_en               = 1'b0;
    scan_seen             = 1'b0;
    sources_on            = 1'b0;
    cur_rate              = 100;
    ref_rate              = 100;
    cur_bad_last          = -1;
    ref_bad_user          = -1;
    cur_after_hold        = 0;
    ref_after_hold        = 0;
    cur_pause_beat        = -1;
    search_rate           = 100;
    row_width             = 0;
    row_changes           = 0;
    differences           = 0;
    compare_on            = 1'b0;
    monitor_on            = 1'b0;
    reset_checks          = 0;
    shift_checks          = 0;
    gate_edges            = '{default: 0};
    cur_check_valid       = 1'b0;
    cur_check_frame_start = 1'b0;
    ref_check_valid       = 1'b0;
    ref_check_frame_start = 1'b0;
    rst_n                 = 1'b0;
    repeat (2) @(posedge clk);
    compare_on = 1'b1;
    monitor_on = 1'b1;
    repeat (2) @(posedge clk);

    // Both sources offer from the first cycle after reset
    sources_on = 1'b1;
    #(CLK_HALF / 3);
    rst_n = 1'b1;

    // Full rate with the search ahead: a beat every cycle
    repeat (4) @(posedge clk);
    cur_start   = cur_taken;
    ref_start   = ref_taken;
    cycle_start = cycle;
    repeat (200) @(posedge clk);
    check(cur_taken - cur_start == cycle - cycle_start,
          $sformatf("%0d current beats in %0d cycles", cur_taken - cur_start, cycle - cycle_start));
    check(ref_taken - ref_start == cycle - cycle_start,
          $sformatf("%0d reference beats in %0d cycles", ref_taken - ref_start, cycle - cycle_start));
    check(cur_err === 1'b0 && ref_err === 1'b0, "framing error on a clean stream");

    // Search stopped: the queue and the band fill and hold
    search_rate = 0;
    settle(1200);
    check(cur_taken == 32 * (int'(search_mb) + 16),
          $sformatf("%0d current beats held with the search at %0d", cur_taken, search_mb));
    check(ref_taken == 64 * (int'(search_strip) + 16),
          $sformatf("%0d reference beats held with the search at %0d", ref_taken, search_strip));

    // Slow search and gappy sources around the full boundary
    for (int pass = 0; pass < 6; pass++) begin
      sources_on  = 1'b1;
      cur_rate    = 20 + 15 * pass;
      ref_rate    = 90 - 12 * pass;
      search_rate = 1 + pass;
      settle(1500);
    end

    // Column 0: the left strip moves by three at every third step
    sources_on  = 1'b1;
    cur_rate    = 100;
    ref_rate    = 100;
    search_rate = 20;
    row_width   = 3;
    settle(1500);
    row_width = 0;
    check(row_changes > 0, "no row change of the search");

    // Sparse sources into a stopped search, to idle on the last beats
    sources_on  = 1'b1;
    search_rate = 100;
    repeat (200) @(posedge clk);
    cur_rate    = 30;
    ref_rate    = 30;
    search_rate = 0;
    settle(2500);

    // Full boundary, directed: the current source stops short of the last
    // beat of the sixteenth macroblock ahead of a stopped search, so ready
    // falls there, and then offers it
    search_rate = 100;
    repeat (100) @(posedge clk);
    search_rate = 0;
    @(posedge clk);
    boundary_low_before   = cur_boundary_low;
    boundary_taken_before = cur_boundary_taken;
    cur_pause_beat        = 32 * (int'(search_mb) + 16) - 1;
    sources_on            = 1'b1;
    cur_rate              = 100;
    ref_rate              = 0;
    wait (cur_taken == cur_pause_beat);
    repeat (8) @(posedge clk);
    cur_pause_beat = -1;
    wait (cur_taken > 32 * (int'(search_mb) + 16) - 1);
    settle(20);
    cur_rate = 30;
    ref_rate = 30;
    $display("directed full boundary: %0d cycles with cur_tready low, %0d last beats taken",
             cur_boundary_low - boundary_low_before, cur_boundary_taken - boundary_taken_before);

    check(cur_written == cur_taken, $sformatf("%0d current beats taken, %0d written", cur_taken, cur_written));
    check(cur_boundary_low > 0 && cur_boundary_taken > 0,
          $sformatf("full boundary reached %0d times with ready low, %0d taken", cur_boundary_low, cur_boundary_taken));
    $display("full boundary: %0d cycles with cur_tready low, %0d last beats taken", cur_boundary_low, cur_boundary_taken);
    check(ref_written == ref_taken, $sformatf("%0d reference beats taken, %0d written", ref_taken, ref_written));

    // tlast on a wrong beat, then the frame marks against the search
    sources_on   = 1'b1;
    search_rate  = 100;
    cur_bad_last = cur_taken + 40;
    ref_bad_user = ref_taken + 70 + int'((ref_taken + 70) % 64 == 0);
    wait (cur_taken > cur_bad_last && ref_taken > ref_bad_user);
    repeat (3) @(posedge clk);
    check(cur_err === 1'b1, "cur_err not set by a wrong cur_tlast");
    check(ref_err === 1'b1, "ref_err not set by a tuser on a later beat");

    // Reset in mid-traffic, then the first macroblock's frame mark
    cur_bad_last = -1;
    ref_bad_user = -1;
    core_reset();
    check(cur_err === 1'b0 && ref_err === 1'b0, "framing errors kept through the core reset");
    wait (mb_written >= 2 && strips_written >= 3);
    search_rate = 0;
    @(negedge clk);
    cur_check_valid       = 1'b1;
    cur_check_frame_start = search_mb == 0;
    ref_check_valid       = 1'b1;
    ref_check_frame_start = search_strip == 0;
    @(negedge clk);
    cur_check_valid = 1'b0;
    ref_check_valid = 1'b0;
    @(negedge clk);
    check(cur_err === 1'b0 && ref_err === 1'b0, "frame marks disagree with a frame start at the first units");
    cur_check_valid       = 1'b1;
    cur_check_frame_start = search_mb != 0;
    ref_check_valid       = 1'b1;
    ref_check_frame_start = search_strip != 0;
    @(negedge clk);
    cur_check_valid = 1'b0;
    ref_check_valid = 1'b0;
    @(negedge clk);
    check(cur_err === 1'b1 && ref_err === 1'b1, "a frame start that disagrees with the marks set no error");

    // MBIST hold: ready falls at the edge that sets the hold
    search_rate = 100;
    repeat (50) @(posedge clk);
    @(negedge clk);
    hold_next = 1'b1;
    @(posedge clk);
    #0;
    hold_seen = 1'b1;
    repeat (300) @(posedge clk);
    check(cur_after_hold == 0 && ref_after_hold == 0,
          $sformatf("%0d current and %0d reference beats taken in the hold", cur_after_hold, ref_after_hold));
    check(cur_tvalid === 1'b1 && ref_tvalid === 1'b1, "no beat offered during the hold");

    // The core reset ends the hold
    cur_rate  = 100;
    ref_rate  = 100;
    hold_next = 1'b0;
    core_reset();
    hold_seen = 1'b0;
    settle(300);
    check(cur_written == cur_taken && ref_written == ref_taken, "beats lost after the hold");
    check(cur_taken > 200 && ref_taken > 200, "streams did not restart after the hold");

    // Scan shift: scan_en opens the counter and frame-mark gates with no beat
    // taken, so each counter moves once a cycle
    search_rate = 0;
    repeat (4) @(posedge clk);
    wait (cur_tvalid === 1'b0 && ref_tvalid === 1'b0);
    @(negedge clk);
    compare_on   = 1'b0;
    scan_seen    = 1'b1;
    scan_mb      = mb_written;
    scan_strips  = strips_written;
    scan_en      = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b0;
    check(mb_written == MB_COUNT_W'(scan_mb + 10),
          $sformatf("mb_written moved from %0d to %0d in 10 shift cycles", scan_mb, mb_written));
    check(strips_written == STRIP_W'(scan_strips + 10),
          $sformatf("strips_written moved from %0d to %0d in 10 shift cycles", scan_strips, strips_written));

    // Capture with scan_en low: the gates follow the taken beats again, and
    // with no beat offered nothing moves
    scan_mb     = mb_written;
    scan_strips = strips_written;
    repeat (40) @(posedge clk);
    check(mb_written == scan_mb && strips_written == scan_strips,
          $sformatf("counters moved with no beat taken: %0d to %0d, %0d to %0d",
                    scan_mb, mb_written, scan_strips, strips_written));

    // A core reset clears the counters while their gates are shut
    #(CLK_HALF / 3);
    rst_n = 1'b0;
    @(posedge clk);
    compare_on = 1'b1;
    repeat (2) @(posedge clk);
    #(CLK_HALF / 3);
    rst_n = 1'b1;
    check(mb_written == 0 && strips_written == 0,
          $sformatf("counters %0d and %0d after a reset with the gates shut", mb_written, strips_written));
    scan_seen = 1'b0;

    // Streams and frame marks after the reset
    sources_on  = 1'b1;
    search_rate = 100;
    wait (mb_written >= 3 && strips_written >= 5);
    search_rate = 0;
    @(negedge clk);
    cur_check_valid       = 1'b1;
    cur_check_frame_start = search_mb == 0;
    ref_check_valid       = 1'b1;
    ref_check_frame_start = search_strip == 0;
    @(negedge clk);
    cur_check_valid = 1'b0;
    ref_check_valid = 1'b0;
    @(negedge clk);
    check(cur_err === 1'b0 && ref_err === 1'b0, "frame marks disagree with the search after the scan reset");
    search_rate = 100;
    settle(400);
    check(cur_written == cur_taken && ref_written == ref_taken, "beats lost after the scan test");
    check(cur_taken > 300 && ref_taken > 300,
          $sformatf("streams did not restart after the scan test: %0d and %0d beats", cur_taken, ref_taken));

    monitor_on = 1'b0;
    check(reset_checks > 0 && shift_checks > 0, "no gate edge checked in reset or in scan shift");
    $display("%0d row changes, gate edges %0d in reset and %0d in scan shift", row_changes, reset_checks,
             shift_checks);
    for (int g = 0; g < GATES; g++) begin
      $display("%s gate passed %0d edges outside reset and scan", GATE_NAMES[g], gate_edges[g]);
    end
    $display("%0d port values differ from release 2.0", differences);
    $display("%0d checks, %0d current and %0d reference beats in the last part", checks, cur_taken, ref_taken);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
