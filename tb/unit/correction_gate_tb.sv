// =============================================================================
// correction_gate_tb.sv
// Unit testbench of the correction's clock gates
// =============================================================================

`timescale 1ns / 1ps

module correction_gate_tb;

  localparam int MAX_CASES     = 4096;
  localparam int WATCHDOG      = 400;
  localparam int LATENCY_LIMIT = 17;
  localparam int LATE_DELAY    = 40;
  localparam int HOLD_CYCLES   = 200;
  localparam int SHIFT_CYCLES  = 12;

  // Gated edges of each partition's chosen vector and of each mode sum per
  // macroblock
  localparam int CHOSEN_EDGES = 1;
  localparam int MODE_EDGES [4] = '{1, 2, 2, 4};

  // ===========================================================================
  // Clock, reset and ports
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic hold;

  always #3.75 clk = ~clk;

  logic         load_valid;
  logic         load_ready;
  logic [575:0] load_raw_sad;
  logic [359:0] load_vector;
  logic [7:0]   load_mb_x;
  logic [7:0]   load_mb_y;
  logic [7:0]   load_frame;
  logic [7:0]   load_lambda;
  logic         load_left_avail;
  logic         load_above_avail;
  logic         load_above_left_avail;
  logic         load_above_right_avail;
  logic [40:0]  load_above_left;
  logic [40:0]  load_above;
  logic [40:0]  load_above_right;
  logic         fv_valid;
  logic         fv_wanted;
  logic         fv_take;
  logic [63:0]  fv_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         busy;

  // The MBIST hold closes the final-vector port, as nv_row does
  assign fv_take = fv_valid & fv_wanted & ~hold;

  correction dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .load_valid             (load_valid),
    .load_ready             (load_ready),
    .load_raw_sad           (load_raw_sad),
    .load_vector            (load_vector),
    .load_mb_x              (load_mb_x),
    .load_mb_y              (load_mb_y),
    .load_frame             (load_frame),
    .load_lambda            (load_lambda),
    .load_left_avail        (load_left_avail),
    .load_above_avail       (load_above_avail),
    .load_above_left_avail  (load_above_left_avail),
    .load_above_right_avail (load_above_right_avail),
    .load_above_left        (load_above_left),
    .load_above             (load_above),
    .load_above_right       (load_above_right),
    .fv_wanted              (fv_wanted),
    .fv_take                (fv_take),
    .fv_data                (fv_data),
    .res_valid              (res_valid),
    .res_ready              (res_ready),
    .res_data               (res_data),
    .busy                   (busy)
  );

  // ===========================================================================
  // Gated clocks
  // ===========================================================================

  // Each gated clock is high while clk is high exactly when its gate passed
  // the edge.
  logic [2:0] work_clocks;
  logic [3:0] load_clocks;
  logic [8:0] chosen_clocks;
  logic [3:0] mode_clocks;
  logic       result_clock;

  assign work_clocks   = {dut.recost_clk, dut.bounds_clk, dut.control_clk};
  assign load_clocks   = {dut.g_candidates[2].candidates_clk, dut.g_candidates[1].candidates_clk,
                          dut.g_candidates[0].candidates_clk, dut.context_clk};
  assign chosen_clocks = {dut.g_chosen[8].chosen_clk, dut.g_chosen[7].chosen_clk,
                          dut.g_chosen[6].chosen_clk, dut.g_chosen[5].chosen_clk,
                          dut.g_chosen[4].chosen_clk, dut.g_chosen[3].chosen_clk,
                          dut.g_chosen[2].chosen_clk, dut.g_chosen[1].chosen_clk,
                          dut.g_chosen[0].chosen_clk};
  assign mode_clocks   = {dut.g_mode[3].mode_clk, dut.g_mode[2].mode_clk,
                          dut.g_mode[1].mode_clk, dut.g_mode[0].mode_clk};
  assign result_clock  = dut.result_clk;

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0]  count_memory [1];
  logic [575:0] sad_memory [MAX_CASES];
  logic [359:0] vector_memory [MAX_CASES];
  logic [158:0] context_memory [MAX_CASES];
  logic [63:0]  fv_memory [MAX_CASES];
  logic [127:0] res_memory [MAX_CASES];

  int case_count;

  task automatic read_vectors();
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_correction";
    end
    $readmemh({folder, "/count.hex"}, count_memory);
    $readmemh({folder, "/sad.hex"}, sad_memory);
    $readmemh({folder, "/vector.hex"}, vector_memory);
    $readmemh({folder, "/context.hex"}, context_memory);
    $readmemh({folder, "/fv.hex"}, fv_memory);
    $readmemh({folder, "/res.hex"}, res_memory);
    case_count = int'(count_memory[0]);
    if (case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "case count %0d", case_count);
    end
  endtask

  function automatic logic left_edge(input int number);
    return ~context_memory[number][24];
  endfunction

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  int    cycle;
  int    failures;
  int    results;
  int    worst_latency;
  int    gate_checks;
  int    reset_checks;
  string phase;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR %s cycle %0d: %s", phase, cycle, message);
    end
  endtask

  // ===========================================================================
  // Gate rule
  // ===========================================================================

  // A macroblock is held from the edge that accepts its load to the edge of
  // its result handshake. The work gates must pass an edge exactly when
  // load_valid is asserted or a macroblock is held, and the load gates
  // exactly on an accepted load. In reset and in scan shift every gate passes
  // every edge.
  logic checking;
  logic held;
  int   chosen_edges [9];
  int   mode_edges [4];
  int   result_edges;

  task automatic clear_edge_counts();
    for (int p = 0; p < 9; p++) begin
      chosen_edges[p] = 0;
    end
    for (int m = 0; m < 4; m++) begin
      mode_edges[m] = 0;
    end
    result_edges = 0;
  endtask

  always @(posedge clk) begin
    logic accept;
    logic handshake;
    logic valid_before;
    logic shift;
    logic in_reset;
    logic want_work;
    logic want_load;
    logic want_result;

    if (checking) begin
      accept       = load_valid & load_ready;
      handshake    = res_valid & res_ready;
      valid_before = res_valid;
      shift        = scan_en;
      in_reset     = ~rst_n;
      want_work    = shift | load_valid | held;
      want_load    = shift | accept;
      #0.1;
      want_result = shift | (~valid_before & res_valid);
      gate_checks++;

      if ($isunknown({work_clocks, load_clocks, chosen_clocks, mode_clocks, result_clock})) begin
        fail($sformatf("gated clock unknown: work %b load %b chosen %b mode %b result %b",
                       work_clocks, load_clocks, chosen_clocks, mode_clocks, result_clock));
      end else if (in_reset) begin
        reset_checks++;
        if ({work_clocks, load_clocks, chosen_clocks, mode_clocks, result_clock} != '1) begin
          fail($sformatf("gates closed in reset: work %b load %b chosen %b mode %b result %b",
                         work_clocks, load_clocks, chosen_clocks, mode_clocks, result_clock));
        end
      end else begin
        if (work_clocks != {3{want_work}}) begin
          fail($sformatf("work gates %b, expected %s (load_valid %b, held %b)", work_clocks,
                         want_work ? "open" : "closed", load_valid, held));
        end
        if (load_clocks != {4{want_load}}) begin
          fail($sformatf("load gates %b, expected %s", load_clocks, want_load ? "open" : "closed"));
        end
        if (result_clock != want_result) begin
          fail($sformatf("result gate %b, expected %b", result_clock, want_result));
        end
        if (shift) begin
          if (chosen_clocks != '1 || mode_clocks != '1) begin
            fail($sformatf("gates closed in scan shift: chosen %b mode %b", chosen_clocks, mode_clocks));
          end
        end else if (!held && (chosen_clocks != '0 || mode_clocks != '0)) begin
          fail($sformatf("recost gates open with no macroblock held: chosen %b mode %b",
                         chosen_clocks, mode_clocks));
        end
      end

      if (!shift && held) begin
        for (int p = 0; p < 9; p++) begin
          chosen_edges[p] += int'(chosen_clocks[p]);
        end
        for (int m = 0; m < 4; m++) begin
          mode_edges[m] += int'(mode_clocks[m]);
        end
        result_edges += int'(result_clock);
      end

      if (handshake && held && !shift) begin
        for (int p = 0; p < 9; p++) begin
          if (chosen_edges[p] != CHOSEN_EDGES) begin
            fail($sformatf("partition %0d chosen vector clocked %0d times", p, chosen_edges[p]));
          end
        end
        for (int m = 0; m < 4; m++) begin
          if (mode_edges[m] != MODE_EDGES[m]) begin
            fail($sformatf("mode %0d sum clocked %0d times", m, mode_edges[m]));
          end
        end
        if (result_edges != 1) begin
          fail($sformatf("result register clocked %0d times", result_edges));
        end
      end

      if (handshake) begin
        held = 1'b0;
      end
      if (accept) begin
        held = 1'b1;
        clear_edge_counts();
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Idle inputs alternate between junk and unknowns.
  task automatic scramble_load();
    if ($urandom_range(1) == 1) begin
      load_raw_sad           = {18{$urandom()}};
      load_vector            = 360'({12{$urandom()}});
      load_mb_x              = 8'($urandom());
      load_mb_y              = 8'($urandom());
      load_frame             = 8'($urandom());
      load_lambda            = 8'($urandom());
      load_left_avail        = 1'($urandom());
      load_above_avail       = 1'($urandom());
      load_above_left_avail  = 1'($urandom());
      load_above_right_avail = 1'($urandom());
      load_above_left        = 41'({$urandom(), $urandom()});
      load_above             = 41'({$urandom(), $urandom()});
      load_above_right       = 41'({$urandom(), $urandom()});
    end else begin
      load_raw_sad           = 'x;
      load_vector            = 'x;
      load_mb_x              = 'x;
      load_mb_y              = 'x;
      load_frame             = 'x;
      load_lambda            = 'x;
      load_left_avail        = 'x;
      load_above_avail       = 'x;
      load_above_left_avail  = 'x;
      load_above_right_avail = 'x;
      load_above_left        = 'x;
      load_above             = 'x;
      load_above_right       = 'x;
    end
  endtask

  task automatic scramble_fv();
    fv_data = ($urandom_range(1) == 1) ? {$urandom(), $urandom()} : 'x;
  endtask

  task automatic drive_load(input int number);
    logic [158:0] context_word;
    context_word           = context_memory[number];
    load_raw_sad           = sad_memory[number];
    load_vector            = vector_memory[number];
    load_mb_x              = context_word[7:0];
    load_mb_y              = context_word[15:8];
    load_lambda            = context_word[23:16];
    load_left_avail        = context_word[24];
    load_above_avail       = context_word[25];
    load_above_left_avail  = context_word[26];
    load_above_right_avail = context_word[27];
    load_above_left        = context_word[68:28];
    load_above             = context_word[109:69];
    load_above_right       = context_word[150:110];
    load_frame             = context_word[158:151];
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ===========================================================================
  // Batches
  // ===========================================================================

  // Three processes run a batch side by side: loads, final vectors and
  // results. The correction holds one macroblock at a time, so the case in
  // flight and the start of its latency are single variables.
  int   plan [$];
  int   fv_plan [$];
  int   gap_max;
  int   fv_delay;
  logic fv_late;
  int   stall;
  logic random_ready;
  int   current;
  int   start_cycle;

  // Every step starts and ends at a falling edge.
  task automatic load_process();
    foreach (plan[i]) begin
      int   waited;
      logic accepted;
      if (gap_max > 0) begin
        wait_cycles($urandom_range(gap_max));
      end
      drive_load(plan[i]);
      load_valid = 1'b1;
      waited     = 0;
      do begin
        accepted = load_ready;
        @(negedge clk);
        waited++;
        if (waited > WATCHDOG) begin
          $fatal(1, "BENCH FAIL %s: load of case %0d never accepted", phase, plan[i]);
        end
      end while (!accepted);
      current = plan[i];
      if (left_edge(plan[i])) begin
        start_cycle = cycle - 1;
      end else begin
        fv_plan.push_back(plan[i]);
      end
      load_valid = 1'b0;
      scramble_load();
    end
  endtask

  task automatic fv_process(input int count);
    for (int i = 0; i < count; i++) begin
      int   number;
      int   waited;
      logic taken;
      wait (fv_plan.size() != 0);
      @(negedge clk);
      number = fv_plan.pop_front();
      if (fv_late) begin
        while (!fv_wanted) begin
          @(negedge clk);
        end
        wait_cycles(LATE_DELAY);
      end else begin
        wait_cycles($urandom_range(fv_delay));
      end
      fv_data  = fv_memory[number];
      fv_valid = 1'b1;
      waited   = 0;
      do begin
        taken = fv_wanted & ~hold;
        start_cycle = cycle;
        @(negedge clk);
        waited++;
        if (waited > WATCHDOG) begin
          $fatal(1, "BENCH FAIL %s: final vectors of case %0d never taken", phase, number);
        end
      end while (!taken);
      fv_valid = 1'b0;
      scramble_fv();
    end
  endtask

  task automatic result_process(input int count);
    for (int i = 0; i < count; i++) begin
      int           waited;
      int           latency;
      int           stalled;
      logic [127:0] first_data;
      waited  = 0;
      latency = -1;
      stalled = 0;
      forever begin
        if (random_ready) begin
          res_ready = 1'($urandom_range(1));
        end else begin
          res_ready = stalled >= stall;
        end
        if (res_valid) begin
          stalled++;
          if (latency < 0) begin
            latency    = cycle - start_cycle;
            first_data = res_data;
            if (first_data !== res_memory[current]) begin
              fail($sformatf("case %0d res_data %h, expected %h", current, first_data, res_memory[current]));
            end
            if (!left_edge(current)) begin
              if (latency > worst_latency) begin
                worst_latency = latency;
              end
              if (latency > LATENCY_LIMIT) begin
                fail($sformatf("case %0d latency %0d cycles", current, latency));
              end
            end
          end else if (res_data !== first_data) begin
            fail("res_data changed before res_ready");
          end
          if (res_ready) begin
            break;
          end
        end
        @(negedge clk);
        waited++;
        if (waited > WATCHDOG) begin
          $fatal(1, "BENCH FAIL %s: no result for case %0d", phase, current);
        end
      end
      @(negedge clk);
      res_ready = 1'b0;
      results++;
    end
  endtask

  task automatic run_batch();
    int fv_count;
    fv_count = 0;
    foreach (plan[i]) begin
      fv_count += int'(!left_edge(plan[i]));
    end
    fv_plan.delete();
    fork
      load_process();
      fv_process(fv_count);
      result_process(plan.size());
    join
    wait_cycles(2);
  endtask

  task automatic set_batch(input int gap, input int delay, input logic late,
                           input int result_stall, input logic random);
    plan.delete();
    gap_max      = gap;
    fv_delay     = delay;
    fv_late      = late;
    stall        = result_stall;
    random_ready = random;
  endtask

  // Cases of one kind, from a start in the list
  task automatic add_cases(input int first, input int count, input int kind);
    for (int n = first; n < case_count && count > 0; n++) begin
      if (kind < 0 || int'(left_edge(n)) == kind) begin
        plan.push_back(n);
        count--;
      end
    end
  endtask

  // ===========================================================================
  // Idle checks
  // ===========================================================================

  task automatic check_idle_outputs(input string where);
    if (load_ready !== 1'b1 || busy !== 1'b0 || res_valid !== 1'b0 || fv_wanted !== 1'b0) begin
      fail($sformatf("%s: load_ready %b busy %b res_valid %b fv_wanted %b", where,
                     load_ready, busy, res_valid, fv_wanted));
    end
  endtask

  task automatic apply_reset();
    #1;
    rst_n = 1'b0;
    held  = 1'b0;
    #1;
    if (load_ready !== 1'b0 || res_valid !== 1'b0 || fv_wanted !== 1'b0 || busy !== 1'b0) begin
      fail("outputs not cleared in reset");
    end
    wait_cycles(3);
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    read_vectors();
    cycle         = 0;
    failures      = 0;
    results       = 0;
    worst_latency = 0;
    gate_checks   = 0;
    reset_checks  = 0;
    checking      = 1'b0;
    held          = 1'b0;
    phase         = "reset";
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    hold          = 1'b0;
    load_valid    = 1'b0;
    fv_valid      = 1'b0;
    res_ready     = 1'b0;
    current       = 0;
    start_cycle   = 0;
    clear_edge_counts();
    scramble_fv();
    scramble_load();

    // Reset from the start, then a load in the first cycle after it
    wait_cycles(2);
    checking = 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    set_batch(0, 4, 1'b0, 0, 1'b0);
    add_cases(0, 1, 0);
    run_batch();

    // Column 0: no final-vector transfer
    phase = "column 0";
    set_batch(3, 0, 1'b0, 0, 1'b0);
    add_cases(0, 4, 1);
    run_batch();

    // Final vectors many cycles after fv_wanted
    phase = "late final vectors";
    set_batch(3, 0, 1'b1, 0, 1'b0);
    add_cases(100, 4, 0);
    run_batch();

    // Back-to-back hand-overs, load_valid waiting through each correction
    phase = "back-to-back";
    set_batch(0, 0, 1'b0, 0, 1'b0);
    add_cases(200, 24, -1);
    run_batch();

    // Result backpressure
    phase = "backpressure";
    set_batch(0, 2, 1'b0, 30, 1'b0);
    add_cases(300, 6, -1);
    run_batch();
    set_batch(2, 4, 1'b0, 0, 1'b1);
    add_cases(400, 12, -1);
    run_batch();

    // MBIST hold: the correction is idle and the final-vector port closed
    phase = "MBIST hold";
    hold = 1'b1;
    fv_data  = fv_memory[0];
    fv_valid = 1'b1;
    for (int i = 0; i < HOLD_CYCLES; i++) begin
      check_idle_outputs("MBIST hold");
      @(negedge clk);
    end
    fv_valid = 1'b0;
    hold     = 1'b0;
    scramble_fv();
    set_batch(0, 4, 1'b0, 0, 1'b0);
    add_cases(500, 3, -1);
    run_batch();

    // Reset in mid-correction, with the next load in the first cycle after
    phase = "reset in mid-correction";
    plan.delete();
    add_cases(600, 1, 0);
    drive_load(plan[0]);
    load_valid = 1'b1;
    while (!load_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    load_valid = 1'b0;
    scramble_load();
    fv_data  = fv_memory[plan[0]];
    fv_valid = 1'b1;
    while (!fv_wanted) begin
      @(negedge clk);
    end
    @(negedge clk);
    fv_valid = 1'b0;
    scramble_fv();
    wait_cycles(5);
    apply_reset();
    set_batch(0, 4, 1'b0, 0, 1'b0);
    add_cases(601, 2, -1);
    run_batch();

    // Scan shift opens every gate. A capture with the correction idle keeps
    // them closed, and a capture with load_valid opens the work gates.
    phase = "scan";
    scan_en = 1'b1;
    wait_cycles(SHIFT_CYCLES);
    scan_en = 1'b0;
    @(negedge clk);
    check_idle_outputs("capture while idle");
    scan_en = 1'b1;
    wait_cycles(SHIFT_CYCLES);
    scan_en = 1'b0;
    drive_load(0);
    load_valid = 1'b1;
    @(negedge clk);
    load_valid = 1'b0;
    scramble_load();
    scan_en = 1'b1;
    wait_cycles(SHIFT_CYCLES);
    scan_en = 1'b0;
    apply_reset();
    set_batch(0, 4, 1'b0, 0, 1'b0);
    add_cases(700, 3, -1);
    run_batch();

    // Every case, mixed gaps, delays and backpressure
    phase = "all cases";
    set_batch(2, 6, 1'b0, 0, 1'b1);
    add_cases(0, case_count, -1);
    run_batch();

    checking = 1'b0;
    if (reset_checks == 0) begin
      fail("no edge checked in reset");
    end
    $display("correction gates: %0d edges checked, %0d in reset, %0d results", gate_checks, reset_checks, results);
    $display("FIGURE correction_latency %0d", worst_latency);
    if (failures != 0) begin
      $fatal(1, "BENCH FAIL correction_gate: %0d errors", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
