// =============================================================================
// search_ctrl_gate_tb.sv
// Unit testbench of the search control's clock gates
// =============================================================================

`timescale 1ns / 1ps

// The testbench drives its inputs with nonblocking assignments, as a
// register would
/* verilator lint_off INITIALDLY */

module search_ctrl_gate_tb;

  import leros_ime_pkg::*;

  localparam real CLK_HALF     = 3.3335;
  localparam int  GATES        = 8;
  localparam int  WATCHDOG     = 40000;
  localparam int  SHIFT_CYCLES = 12;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] ISSUE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] LOAD  = 2'd3;

  logic clk;
  logic rst_n;
  logic scan_en;

  int    errors;
  int    checks;
  int    cycle;
  string phase;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s cycle %0d: %s", phase, cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Design and release 2.0
  // ---------------------------------------------------------------------------

  logic                        cfg_enable;
  logic [7:0]                  cfg_width_m1;
  logic [7:0]                  cfg_height_m1;
  logic [7:0]                  cfg_lambda;
  logic                        hold_core;
  logic [MB_COUNT_W-1:0]       mb_written;
  logic [STRIP_W-1:0]          strips_written;
  logic [MB_COUNT_W-1:0]       fv_count;
  logic [ENTRY_W-1:0]          nv_b_dout;
  logic                        load_ready;
  logic                        result_slot_free;

  logic [MB_COUNT_W-1:0]       search_mb;
  logic [STRIP_W-1:0]          search_strip;
  logic                        check_valid;
  logic                        check_frame_start;
  logic [7:0]                  window_b_en;
  logic [8*8-1:0]              window_b_addr;
  logic                        queue_b_en;
  logic [7:0]                  queue_b_addr;
  logic                        nv_b_en;
  logic [7:0]                  nv_b_addr;
  logic [7:0]                  window_rotate;
  logic [1:0]                  window_shift;
  logic                        block_first;
  logic                        block_lower;
  logic                        combine;
  logic                        combine_whole;
  logic signed [LANE_DX_W-1:0] cost_dx;
  logic signed [DY_W-1:0]      cost_dy;
  logic                        select_valid;
  logic [LANES-1:0]            select_lane;
  logic                        select_first;
  logic signed [LANE_DX_W-1:0] select_dx;
  logic signed [DY_W-1:0]      select_dy;
  logic [7:0]                  mb_x;
  logic [7:0]                  mb_y;
  logic [7:0]                  frame;
  logic [7:0]                  lambda;
  logic                        row_end;
  logic                        left_avail;
  logic                        above_avail;
  logic                        above_left_avail;
  logic                        above_right_avail;
  logic [ENTRY_W-1:0]          above_left;
  logic [ENTRY_W-1:0]          above;
  logic [ENTRY_W-1:0]          above_right;
  logic                        load_valid;
  logic                        pipeline_busy;
  logic                        search_busy;
  logic                        search_idle;

  search_ctrl u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_width_m1      (cfg_width_m1),
    .cfg_height_m1     (cfg_height_m1),
    .cfg_lambda        (cfg_lambda),
    .hold_core         (hold_core),
    .mb_written        (mb_written),
    .strips_written    (strips_written),
    .fv_count          (fv_count),
    .search_mb         (search_mb),
    .search_strip      (search_strip),
    .check_valid       (check_valid),
    .check_frame_start (check_frame_start),
    .window_b_en       (window_b_en),
    .window_b_addr     (window_b_addr),
    .queue_b_en        (queue_b_en),
    .queue_b_addr      (queue_b_addr),
    .nv_b_en           (nv_b_en),
    .nv_b_addr         (nv_b_addr),
    .nv_b_dout         (nv_b_dout),
    .window_rotate     (window_rotate),
    .window_shift      (window_shift),
    .block_first       (block_first),
    .block_lower       (block_lower),
    .combine           (combine),
    .combine_whole     (combine_whole),
    .cost_dx           (cost_dx),
    .cost_dy           (cost_dy),
    .select_valid      (select_valid),
    .select_lane       (select_lane),
    .select_first      (select_first),
    .select_dx         (select_dx),
    .select_dy         (select_dy),
    .mb_x              (mb_x),
    .mb_y              (mb_y),
    .frame             (frame),
    .lambda            (lambda),
    .row_end           (row_end),
    .left_avail        (left_avail),
    .above_avail       (above_avail),
    .above_left_avail  (above_left_avail),
    .above_right_avail (above_right_avail),
    .above_left        (above_left),
    .above             (above),
    .above_right       (above_right),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .result_slot_free  (result_slot_free),
    .pipeline_busy     (pipeline_busy),
    .search_busy       (search_busy),
    .search_idle       (search_idle)
  );

  // Its outputs are read through the hierarchy
  search_ctrl_release_2_0 u_old (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_width_m1     (cfg_width_m1),
    .cfg_height_m1    (cfg_height_m1),
    .cfg_lambda       (cfg_lambda),
    .hold_core        (hold_core),
    .mb_written       (mb_written),
    .strips_written   (strips_written),
    .fv_count         (fv_count),
    .nv_b_dout        (nv_b_dout),
    .load_ready       (load_ready),
    .result_slot_free (result_slot_free)
  );

  // ---------------------------------------------------------------------------
  // Ports and registers against release 2.0
  // ---------------------------------------------------------------------------

  // A value that release 2.0 leaves unknown is not judged. Addresses count
  // only with their enable, the cost request only while the lanes are
  // drained, the select fields only in the select pipeline, and the
  // neighbor entries only where they are read.
  logic compare_on;
  int   compares;

  task automatic compare(input string name, input logic [63:0] value, input logic [63:0] old_value);
    checks++;
    if (!$isunknown(old_value) && value !== old_value) begin
      fail($sformatf("%s %0h, release 2.0 %0h", name, value, old_value));
    end
  endtask

  always @(negedge clk) begin
    if (compare_on) begin
      compares++;
      compare("search_mb", search_mb, u_old.search_mb);
      compare("search_strip", search_strip, u_old.search_strip);
      compare("check_valid", check_valid, u_old.check_valid);
      compare("check_frame_start", check_frame_start, u_old.check_frame_start);
      compare("window_b_en", window_b_en, u_old.window_b_en);
      compare("queue_b_en", queue_b_en, u_old.queue_b_en);
      compare("nv_b_en", nv_b_en, u_old.nv_b_en);
      compare("window_rotate", window_rotate, u_old.window_rotate);
      compare("window_shift", window_shift, u_old.window_shift);
      compare("block_first", block_first, u_old.block_first);
      compare("block_lower", block_lower, u_old.block_lower);
      compare("combine", combine, u_old.combine);
      compare("combine_whole", combine_whole, u_old.combine_whole);
      compare("select_valid", select_valid, u_old.select_valid);
      compare("mb_x", mb_x, u_old.mb_x);
      compare("mb_y", mb_y, u_old.mb_y);
      compare("frame", frame, u_old.frame);
      compare("lambda", lambda, u_old.lambda);
      compare("row_end", row_end, u_old.row_end);
      compare("availability", {left_avail, above_avail, above_left_avail, above_right_avail},
              {u_old.left_avail, u_old.above_avail, u_old.above_left_avail, u_old.above_right_avail});
      compare("load_valid", load_valid, u_old.load_valid);
      compare("pipeline_busy", pipeline_busy, u_old.pipeline_busy);
      compare("search_busy", search_busy, u_old.search_busy);
      compare("search_idle", search_idle, u_old.search_idle);

      // Gated registers with a reset
      compare("width_m1_q", u_dut.width_m1_q, u_old.width_m1_q);
      compare("height_m1_q", u_dut.height_m1_q, u_old.height_m1_q);
      compare("lambda_q", u_dut.lambda_q, u_old.lambda_q);
      compare("group_q", u_dut.group_q, u_old.group_q);
      compare("group_dx_q", u_dut.group_dx_q, u_old.group_dx_q);
      compare("dy_q", u_dut.dy_q, u_old.dy_q);
      compare("top_row_q", u_dut.top_row_q, u_old.top_row_q);

      for (int m = 0; m < 8; m++) begin
        if (u_old.window_b_en[m] === 1'b1) begin
          compare($sformatf("window_b_addr[%0d]", m), window_b_addr[m*8 +: 8], u_old.window_b_addr[m*8 +: 8]);
        end
      end
      if (u_old.queue_b_en === 1'b1) begin
        compare("queue_b_addr", queue_b_addr, u_old.queue_b_addr);
      end
      if (u_old.nv_b_en === 1'b1) begin
        compare("nv_b_addr", nv_b_addr, u_old.nv_b_addr);
      end
      if (u_old.drain_active_q === 1'b1) begin
        compare("cost_dx", cost_dx, u_old.cost_dx);
        compare("cost_dy", cost_dy, u_old.cost_dy);
        compare("ending_first_q", u_dut.ending_first_q, u_old.ending_first_q);
        compare("ending_last_q", u_dut.ending_last_q, u_old.ending_last_q);
      end
      if (u_old.select_active_q[COST_LATENCY-1] === 1'b1) begin
        compare("select_lane", select_lane, u_old.select_lane);
        compare("select_first", select_first, u_old.select_first);
        compare("select_dx", select_dx, u_old.select_dx);
        compare("select_dy", select_dy, u_old.select_dy);
      end
      if (u_old.drain_active_q === 1'b1 || u_old.load_valid === 1'b1) begin
        compare("above_left", above_left, u_old.above_left);
        compare("above", above, u_old.above);
        compare("above_right", above_right, u_old.above_right);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gate edges
  // ---------------------------------------------------------------------------

  // Each gated clock is high while clk is high exactly when its gate passed
  // the edge. A gate must pass an edge exactly when release 2.0 loads the
  // registers behind it, and every edge in reset and in scan shift.
  logic [GATES-1:0] gated_clocks;
  logic             monitor_on;
  int               gate_checks;
  int               reset_checks;
  int               shift_checks;
  int               capture_checks;
  int               gate_edges [GATES];
  logic             after_shift;

  localparam string GATE_NAMES [GATES] = '{"config", "position", "group", "candidate row", "ending",
                                           "above-left entry", "above entry", "above-right entry"};

  assign gated_clocks = {u_dut.g_neighbour[2].neighbour_clk, u_dut.g_neighbour[1].neighbour_clk,
                         u_dut.g_neighbour[0].neighbour_clk, u_dut.ending_clk, u_dut.candidate_row_clk,
                         u_dut.group_clk, u_dut.position_clk, u_dut.config_clk};

  always @(posedge clk) begin
    logic [GATES-1:0] wanted;
    logic             in_reset;
    logic             shift;

    if (monitor_on) begin
      in_reset = ~rst_n;
      shift    = scan_en;
      // A shift moves the position counters, which release 2.0 holds, so
      // the capture cycles after it are judged on the unit's own state
      if (after_shift) begin
        wanted = {u_dut.nv_slot_q[2][2], u_dut.nv_slot_q[2][1], u_dut.nv_slot_q[2][0],
                  u_dut.issuing & u_dut.group_end,
                  u_dut.start | (u_dut.issuing & u_dut.group_end & u_dut.row_last_group),
                  u_dut.start | (u_dut.issuing & u_dut.group_end),
                  u_dut.load_fire,
                  u_dut.start & u_dut.frame_first_q};
      end else begin
        wanted = {u_old.nv_slot_q[2][2], u_old.nv_slot_q[2][1], u_old.nv_slot_q[2][0],
                  u_old.issuing & u_old.group_end,
                  u_old.start | (u_old.issuing & u_old.group_end & u_old.row_last_group),
                  u_old.start | (u_old.issuing & u_old.group_end),
                  u_old.load_fire,
                  u_old.start & u_old.frame_first_q};
      end
      #1;
      gate_checks++;
      if ($isunknown(gated_clocks)) begin
        fail($sformatf("gated clock unknown: %b", gated_clocks));
      end else if (in_reset === 1'b1) begin
        reset_checks++;
        if (gated_clocks != '1) begin
          fail($sformatf("gates closed in reset: %b", gated_clocks));
        end
      end else if (shift === 1'b1) begin
        shift_checks++;
        if (gated_clocks != '1) begin
          fail($sformatf("gates closed in scan shift: %b", gated_clocks));
        end
      end else begin
        capture_checks += int'(after_shift);
        for (int g = 0; g < GATES; g++) begin
          gate_edges[g] += int'(gated_clocks[g]);
          if (gated_clocks[g] !== wanted[g]) begin
            fail($sformatf("%s gate %s, release 2.0 %s", GATE_NAMES[g], gated_clocks[g] ? "passed the edge" : "closed",
                           wanted[g] ? "loads" : "holds"));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Streams, correction and final vectors
  // ---------------------------------------------------------------------------

  // The streams fill the queue and the band up to 16 units ahead of the
  // search. The correction takes a hand-over and is busy for a while, and the
  // final vectors of a macroblock follow its hand-over.
  logic stream_on;
  int   stream_rate;
  logic fv_on;
  int   fv_rate;
  int   busy_min;
  int   busy_max;
  int   busy;
  int   slot_rate;
  int   loads;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_written     <= '0;
      strips_written <= '0;
    end else if (stream_on) begin
      if (MB_COUNT_W'(mb_written - search_mb) < 16 && $urandom_range(99) < stream_rate) begin
        mb_written <= mb_written + 1'b1;
      end
      if (STRIP_W'(strips_written - search_strip) < 16 && $urandom_range(99) < stream_rate) begin
        strips_written <= strips_written + 1'b1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fv_count         <= '0;
      load_ready       <= 1'b0;
      result_slot_free <= 1'b0;
      busy             <= 0;
      loads            <= 0;
    end else begin
      if (load_valid && load_ready) begin
        loads      <= loads + 1;
        load_ready <= 1'b0;
        busy       <= $urandom_range(busy_min, busy_max);
      end else if (busy > 0) begin
        busy <= busy - 1;
      end else begin
        load_ready <= 1'b1;
      end
      if (fv_on && fv_count != MB_COUNT_W'(loads) && $urandom_range(99) < fv_rate) begin
        fv_count <= fv_count + 1'b1;
      end
      result_slot_free <= $urandom_range(99) < slot_rate;
    end
  end

  // Neighbor-vector row: a read returns its entry after the edge, and
  // entries change now and then, as final vectors are written
  logic [ENTRY_W-1:0] nv_memory [256];

  function automatic logic [ENTRY_W-1:0] random_entry();
    return ENTRY_W'({$urandom, $urandom});
  endfunction

  always @(posedge clk) begin
    if (nv_b_en === 1'b1) begin
      nv_b_dout <= nv_memory[nv_b_addr];
    end
    if ($urandom_range(7) == 0) begin
      nv_memory[$urandom_range(255)] = random_entry();
    end
  end

  // Register file: the frame size and lambda change at any time, and only
  // the copy at a frame start may reach the search
  int config_rate;
  int width_max;
  int height_max;
  int enable_off_rate;

  always @(posedge clk) begin
    if ($urandom_range(999) < config_rate) begin
      cfg_width_m1  <= 8'($urandom_range(width_max));
      cfg_height_m1 <= 8'($urandom_range(height_max));
      cfg_lambda    <= 8'($urandom);
    end
    if ($urandom_range(99) < 20) begin
      cfg_enable <= $urandom_range(99) >= enable_off_rate;
    end
  end

  // ---------------------------------------------------------------------------
  // Events seen
  // ---------------------------------------------------------------------------

  int handovers;
  int since_handover;
  int starts;
  int column_0_starts;
  int column_0_below;
  int back_to_back;
  int load_waits;
  int long_load_waits;
  int fv_waits;
  int held_ready;
  int frame_starts;
  int resets_in [4];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0 && compare_on) begin
      since_handover++;
      if (u_old.load_fire === 1'b1) begin
        handovers++;
        if (load_waits >= 40) begin
          long_load_waits++;
        end
        load_waits     = 0;
        since_handover = 0;
      end
      if (u_old.start === 1'b1) begin
        starts++;
        frame_starts   += int'(u_old.frame_first_q === 1'b1);
        column_0_starts += int'(u_old.column_q == 0);
        column_0_below  += int'(u_old.column_q == 0 && u_old.row_q != 0);
        back_to_back    += int'(since_handover <= 3);
      end
      if (u_old.state_q == LOAD && u_old.load_valid === 1'b1 && load_ready === 1'b0) begin
        load_waits++;
      end
      if (u_old.state_q == IDLE && u_old.queue_ready === 1'b1 && u_old.band_ready === 1'b1 &&
          u_old.above_ready === 1'b0) begin
        fv_waits++;
      end
      if (hold_core === 1'b1 && u_old.memories_ready_q === 1'b1) begin
        held_ready++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  task automatic wait_handovers(input int count);
    int target;
    int waited;
    target = handovers + count;
    waited = 0;
    while (handovers < target) begin
      @(posedge clk);
      waited++;
      if (waited > WATCHDOG) begin
        $display("BENCH FAIL %s: %0d of %0d hand-overs in %0d cycles", phase, count - (target - handovers),
                 count, WATCHDOG);
        $finish;
      end
    end
  endtask

  task automatic wait_state(input logic [1:0] state);
    int waited;
    waited = 0;
    while (u_old.state_q !== state) begin
      @(posedge clk);
      waited++;
      if (waited > WATCHDOG) begin
        $display("BENCH FAIL %s: state %0d not reached", phase, state);
        $finish;
      end
    end
  endtask

  // The stand-ins of the other core units reset with the search
  task automatic core_reset(input int length);
    @(posedge clk);
    resets_in[u_old.state_q]++;
    rst_n     <= 1'b0;
    hold_core <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic set_traffic(input int streams, input int vectors, input int shortest, input int longest,
                             input int slots);
    stream_rate = streams;
    fv_rate     = vectors;
    busy_min    = shortest;
    busy_max    = longest;
    slot_rate   = slots;
  endtask

  task automatic set_frames(input int widest, input int tallest, input int changes, input int enable_off);
    width_max       = widest;
    height_max      = tallest;
    config_rate     = changes;
    enable_off_rate = enable_off;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int waits_before;

    errors          = 0;
    checks          = 0;
    compares        = 0;
    gate_checks     = 0;
    reset_checks    = 0;
    shift_checks    = 0;
    capture_checks  = 0;
    gate_edges      = '{default: 0};
    handovers       = 0;
    since_handover  = 0;
    starts          = 0;
    column_0_starts = 0;
    column_0_below  = 0;
    back_to_back    = 0;
    load_waits      = 0;
    long_load_waits = 0;
    fv_waits        = 0;
    held_ready      = 0;
    frame_starts    = 0;
    resets_in       = '{default: 0};
    phase           = "reset";
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    hold_core       = 1'b0;
    compare_on      = 1'b0;
    monitor_on      = 1'b0;
    after_shift     = 1'b0;
    stream_on       = 1'b0;
    fv_on           = 1'b0;
    cfg_enable      = 1'b1;
    cfg_width_m1    = 8'd2;
    cfg_height_m1   = 8'd1;
    cfg_lambda      = 8'd9;
    for (int i = 0; i < 256; i++) begin
      nv_memory[i] = random_entry();
    end
    set_traffic(100, 100, 5, 30, 95);
    set_frames(3, 2, 5, 5);

    // Reset from the start, then units and hand-overs from the first cycle
    // after it
    repeat (2) @(posedge clk);
    monitor_on <= 1'b1;
    compare_on <= 1'b1;
    repeat (3) @(posedge clk);
    stream_on <= 1'b1;
    fv_on     <= 1'b1;
    rst_n     <= 1'b1;
    phase = "first searches";
    wait_handovers(4);

    // Column 0: one-column frames, then three columns
    phase = "column 0";
    set_frames(0, 2, 0, 0);
    @(posedge clk);
    cfg_width_m1  <= 8'd0;
    cfg_height_m1 <= 8'd2;
    wait_handovers(4);
    set_frames(2, 2, 0, 0);
    @(posedge clk);
    cfg_width_m1 <= 8'd2;
    wait_handovers(5);

    // Late final vectors: the search waits for the above-right vectors, and
    // the hand-over waits for a correction that waits for its own
    phase = "late final vectors";
    set_traffic(100, 100, 1200, 1600, 100);
    @(posedge clk);
    cfg_height_m1 <= 8'd2;
    fv_on         <= 1'b0;
    waits_before = fv_waits;
    wait (fv_waits >= waits_before + 300);
    fv_on <= 1'b1;
    wait_handovers(3);
    set_traffic(100, 100, 5, 30, 95);

    // Back-to-back hand-overs with the memories full
    phase = "back-to-back";
    set_traffic(100, 100, 0, 1, 100);
    set_frames(3, 2, 3, 0);
    wait_handovers(6);
    set_traffic(100, 100, 5, 30, 95);

    // MBIST start while the search is idle, and the core reset that ends the
    // hold, with a hand-over from the first cycle after it
    phase = "MBIST";
    @(posedge clk);
    while (search_idle !== 1'b1) begin
      @(posedge clk);
    end
    hold_core <= 1'b1;
    stream_on <= 1'b0;
    fv_on     <= 1'b0;
    repeat (400) @(posedge clk);
    stream_on <= 1'b1;
    fv_on     <= 1'b1;
    core_reset(4);
    wait_handovers(2);

    // Core reset in each state of a search
    phase = "reset in mid-search";
    set_traffic(100, 100, 1500, 1600, 90);
    wait_state(ISSUE);
    repeat ($urandom_range(1, 900)) @(posedge clk);
    core_reset(3);
    wait_state(DRAIN);
    repeat ($urandom_range(1, 8)) @(posedge clk);
    core_reset(3);
    wait_handovers(1);
    wait_state(LOAD);
    repeat ($urandom_range(1, 100)) @(posedge clk);
    core_reset(3);
    set_traffic(100, 100, 5, 30, 95);
    wait_handovers(2);

    // Scan shift with the search held idle, a capture with the search held,
    // one that starts a search, and a reset after the last shift. The gated
    // registers move in the shift, so release 2.0 is compared again from
    // the reset on.
    phase = "scan";
    @(posedge clk);
    while (search_idle !== 1'b1) begin
      @(posedge clk);
    end
    hold_core <= 1'b1;
    repeat (4) @(posedge clk);
    compare_on  <= 1'b0;
    scan_en     <= 1'b1;
    after_shift <= 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk);
    scan_en <= 1'b0;
    repeat (3) @(posedge clk);
    scan_en <= 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk);
    scan_en <= 1'b0;
    while (u_old.memories_ready_q !== 1'b1) begin
      @(posedge clk);
    end
    hold_core <= 1'b0;
    @(posedge clk);
    wait (u_old.start === 1'b1);
    @(posedge clk);
    scan_en <= 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk);
    scan_en     <= 1'b0;
    after_shift <= 1'b0;
    rst_n       <= 1'b0;

    // The token pipeline has no reset and is six stages long, so the reset
    // lasts until the values that the shift left in it are gone
    repeat (8) @(posedge clk);
    compare_on <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_handovers(2);

    // Everything at random
    phase = "mixed";
    set_traffic(70, 20, 0, 1300, 90);
    set_frames(3, 2, 10, 10);
    wait_handovers(8);

    // Every event must have been reached
    compare_on <= 1'b0;
    monitor_on <= 1'b0;
    repeat (2) @(posedge clk);
    phase = "end";
    $display("%0d hand-overs, %0d starts, %0d frame starts, %0d in column 0 (%0d below the first row)",
             handovers, starts, frame_starts, column_0_starts, column_0_below);
    $display("%0d back-to-back, %0d hand-overs after 40 or more waiting cycles, %0d cycles waiting for final vectors",
             back_to_back, long_load_waits, fv_waits);
    $display("%0d held cycles with the memories ready, resets in idle %0d, issue %0d, drain %0d, load %0d",
             held_ready, resets_in[0], resets_in[1], resets_in[2], resets_in[3]);
    $display("%0d cycles compared with release 2.0, %0d gate edges checked, %0d in reset, %0d in scan shift, %0d in capture",
             compares, gate_checks, reset_checks, shift_checks, capture_checks);
    for (int g = 0; g < GATES; g++) begin
      $display("%s gate passed %0d edges outside reset and scan", GATE_NAMES[g], gate_edges[g]);
    end
    if (column_0_below == 0) begin
      fail("no search in column 0 below the first row");
    end
    if (back_to_back == 0) begin
      fail("no back-to-back hand-over");
    end
    if (long_load_waits == 0) begin
      fail("no hand-over waited for the correction");
    end
    if (fv_waits == 0) begin
      fail("no search waited for final vectors");
    end
    if (held_ready == 0) begin
      fail("no start held by the MBIST hold");
    end
    if (resets_in[1] == 0 || resets_in[2] == 0 || resets_in[3] == 0) begin
      fail("a search state without a reset");
    end
    if (reset_checks == 0 || shift_checks == 0 || capture_checks == 0) begin
      fail("no edge checked in reset, shift or capture");
    end
    for (int g = 0; g < GATES; g++) begin
      if (gate_edges[g] == 0) begin
        fail($sformatf("%s gate never opened outside reset and scan", GATE_NAMES[g]));
      end
    end
    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL search_ctrl_gate");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL search_ctrl_gate");
    $finish;
  end

endmodule
