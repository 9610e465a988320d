// =============================================================================
// nv_row_gate_tb.sv
// Unit testbench of the neighbor-vector row's clock gates
// =============================================================================

`timescale 1ns / 1ps

// The testbench drives its inputs with nonblocking assignments, as a
// register would
/* verilator lint_off INITIALDLY */

module nv_row_gate_tb;

  import leros_ime_pkg::*;

  localparam real CLK_HALF     = 3.3335;
  localparam int  GATES        = 5;
  localparam int  WATCHDOG     = 20000;
  localparam int  SHIFT_CYCLES = 12;

  // Results that carry the macroblock count into its upper half
  localparam int WRAP_RESULTS = 65536 + 8;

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

  logic [63:0]           fv_data;
  logic                  fv_valid;
  logic                  fv_ready;
  logic                  hold_core;
  logic                  fv_wanted;
  logic                  fv_take;
  logic                  load_fire;
  logic [7:0]            load_column;
  logic                  load_row_end;
  logic                  result_fire;
  logic                  result_slot_free;
  logic [MB_COUNT_W-1:0] fv_count;
  logic [31:0]           mb_count;
  logic                  nv_a_en;
  logic [7:0]            nv_a_addr;
  logic [63:0]           nv_a_din;

  nv_row u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fv_data          (fv_data),
    .fv_valid         (fv_valid),
    .fv_ready         (fv_ready),
    .hold_core        (hold_core),
    .fv_wanted        (fv_wanted),
    .fv_take          (fv_take),
    .load_fire        (load_fire),
    .load_column      (load_column),
    .load_row_end     (load_row_end),
    .result_fire      (result_fire),
    .result_slot_free (result_slot_free),
    .fv_count         (fv_count),
    .mb_count         (mb_count),
    .nv_a_en          (nv_a_en),
    .nv_a_addr        (nv_a_addr),
    .nv_a_din         (nv_a_din)
  );

  // Its outputs are read through the hierarchy
  nv_row_release_2_0 u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .fv_data      (fv_data),
    .fv_valid     (fv_valid),
    .hold_core    (hold_core),
    .fv_wanted    (fv_wanted),
    .load_fire    (load_fire),
    .load_column  (load_column),
    .load_row_end (load_row_end),
    .result_fire  (result_fire)
  );

  // ---------------------------------------------------------------------------
  // Ports and registers against release 2.0
  // ---------------------------------------------------------------------------

  // A value that release 2.0 leaves unknown is not judged. The write address
  // and entry count only with the write enable, and a pending position only
  // while its macroblock is in flight.
  logic compare_on;

  task automatic compare(input string name, input logic [63:0] value, input logic [63:0] old_value);
    checks++;
    if (!$isunknown(old_value) && value !== old_value) begin
      fail($sformatf("%s %0h, release 2.0 %0h", name, value, old_value));
    end
  endtask

  always @(negedge clk) begin
    if (compare_on) begin
      compare("fv_ready", fv_ready, u_old.fv_ready);
      compare("fv_take", fv_take, u_old.fv_take);
      compare("result_slot_free", result_slot_free, u_old.result_slot_free);
      compare("fv_count", fv_count, u_old.fv_count);
      compare("mb_count", mb_count, u_old.mb_count);
      compare("nv_a_en", nv_a_en, u_old.nv_a_en);
      compare("count_low_full_q", u_dut.count_low_full_q, u_old.count_low_full_q);
      if (u_old.nv_a_en === 1'b1) begin
        compare("nv_a_addr", nv_a_addr, u_old.nv_a_addr);
        compare("nv_a_din", nv_a_din, u_old.nv_a_din);
      end
      if (u_old.pending_count_q >= 2'd1) begin
        compare("pending head", u_dut.pending_head_q, u_old.pending_q[0]);
      end
      if (u_old.pending_count_q == 2'd2) begin
        compare("pending second", u_dut.pending_second_q, u_old.pending_q[1]);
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
  logic             after_shift;
  int               gate_checks;
  int               reset_checks;
  int               shift_checks;
  int               capture_checks;
  int               gate_edges [GATES];

  localparam string GATE_NAMES [GATES] = '{"pending head", "pending second", "fv count", "count low half",
                                           "count high half"};

  assign gated_clocks = {u_dut.count_high_clk, u_dut.count_low_clk, u_dut.fv_count_clk, u_dut.second_clk,
                         u_dut.head_clk};

  always @(posedge clk) begin
    logic [GATES-1:0] wanted;
    logic             in_reset;
    logic             shift;
    logic             slot;

    if (monitor_on) begin
      in_reset = ~rst_n;
      shift    = scan_en;
      slot     = 1'(u_old.pending_count_q - 2'(u_old.result_taken_q));
      wanted   = {u_old.result_taken_q & u_old.count_low_full_q,
                  u_old.result_taken_q,
                  u_old.nv_a_en,
                  load_fire & slot,
                  u_old.result_taken_q | (load_fire & ~slot)};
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
  // Search, correction and final-vector source
  // ---------------------------------------------------------------------------

  // The search hands a macroblock over when it has finished, the correction
  // is idle and nv_row has a slot. The correction of a macroblock outside
  // column 0 asks for the final vectors of its left neighbor, and a result
  // leaves when res_ready allows. Final-vector transfer k follows result k.
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PREPARE = 2'd1,
    WANT    = 2'd2,
    RESULT  = 2'd3
  } correction_state_t;

  logic              frozen;
  logic              search_done;
  int                search_left;
  int                search_min;
  int                search_max;
  logic [7:0]        column_q;
  logic [7:0]        width_m1;
  logic              load_ready;
  correction_state_t correction_q;
  int                correction_left;
  int                correction_max;
  logic              res_valid;
  logic              res_ready;
  int                ready_rate;
  int                results;
  int                transfers;
  int                fv_wait;
  int                fv_delay_min;
  int                fv_delay_max;
  logic              capture_load;

  logic              overlap;

  assign load_fire    = (search_done & result_slot_free & (load_ready | (overlap & result_fire)) & ~frozen)
                      | capture_load;
  assign load_column  = column_q;
  assign load_row_end = column_q == width_m1;
  assign result_fire  = res_valid & res_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      search_left <= 2;
      column_q    <= '0;
    end else if (load_fire) begin
      search_done <= 1'b0;
      search_left <= $urandom_range(search_min, search_max);
      column_q    <= (column_q >= width_m1) ? 8'd0 : column_q + 8'd1;
    end else if (search_left > 0) begin
      search_left <= search_left - 1;
    end else if (!hold_core) begin
      search_done <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_q <= IDLE;
      load_ready   <= 1'b0;
      fv_wanted    <= 1'b0;
      res_valid    <= 1'b0;
      results      <= 0;
    end else begin
      case (correction_q)
        IDLE: begin
          load_ready <= 1'b1;
          if (load_fire) begin
            load_ready      <= 1'b0;
            correction_left <= $urandom_range(correction_max);
            correction_q    <= (column_q == 8'd0) ? RESULT : PREPARE;
          end
        end
        PREPARE: begin
          if (correction_left > 0) begin
            correction_left <= correction_left - 1;
          end else begin
            fv_wanted    <= 1'b1;
            correction_q <= WANT;
          end
        end
        WANT: begin
          if (fv_take) begin
            fv_wanted       <= 1'b0;
            correction_left <= $urandom_range(correction_max);
            correction_q    <= RESULT;
          end
        end
        default: begin
          if (correction_left > 0) begin
            correction_left <= correction_left - 1;
          end else begin
            res_valid <= 1'b1;
          end
          if (result_fire) begin
            res_valid    <= 1'b0;
            load_ready   <= 1'b1;
            results      <= results + 1;
            correction_q <= IDLE;
          end
          if (result_fire && load_fire) begin
            load_ready      <= 1'b0;
            correction_left <= $urandom_range(correction_max);
            correction_q    <= (column_q == 8'd0) ? RESULT : PREPARE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    res_ready <= $urandom_range(99) < ready_rate;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fv_valid  <= 1'b0;
      transfers <= 0;
      fv_wait   <= 0;
    end else begin
      if (fv_valid && fv_ready) begin
        fv_valid  <= 1'b0;
        transfers <= transfers + 1;
        fv_wait   <= $urandom_range(fv_delay_min, fv_delay_max);
      end else if (!fv_valid && transfers < results && !frozen) begin
        if (fv_wait > 0) begin
          fv_wait <= fv_wait - 1;
        end else begin
          fv_valid <= 1'b1;
          fv_data  <= {$urandom, $urandom};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events seen
  // ---------------------------------------------------------------------------

  int loads;
  int back_to_back;
  int two_pending;
  int column_0_loads;
  int row_end_transfers;
  int late_transfers;
  int wanted_age;
  int slots_full;
  int held_offers;
  int resets_in_flight;
  int count_carries;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0 && compare_on) begin
      loads             += int'(load_fire === 1'b1);
      back_to_back      += int'(load_fire === 1'b1 && u_old.result_taken_q === 1'b1);
      two_pending       += int'(u_old.pending_count_q == 2'd2);
      column_0_loads    += int'(load_fire === 1'b1 && column_q == 8'd0 && loads > 0);
      row_end_transfers += int'(u_old.fv_fire === 1'b1 && u_old.fv_take === 1'b0);
      slots_full        += int'(u_old.result_slot_free === 1'b0 && u_old.awaiting_count_q >= 3'd3);
      held_offers       += int'(hold_core === 1'b1 && fv_valid === 1'b1);
      count_carries     += int'(u_old.result_taken_q === 1'b1 && u_old.count_low_full_q === 1'b1);
      if (fv_wanted === 1'b1) begin
        wanted_age++;
        if (fv_take === 1'b1 && wanted_age >= 40) begin
          late_transfers++;
        end
      end else begin
        wanted_age = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  task automatic wait_results(input int count);
    int target;
    int last;
    int waited;
    target = results + count;
    last   = results;
    waited = 0;
    while (results < target) begin
      @(posedge clk);
      waited++;
      if (results != last) begin
        last   = results;
        waited = 0;
      end
      if (waited > WATCHDOG) begin
        $display("BENCH FAIL %s: no result for %0d cycles, %0d of %0d", phase, WATCHDOG,
                 count - (target - results), count);
        $finish;
      end
    end
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    resets_in_flight += int'(u_old.pending_count_q != 0 && u_old.awaiting_count_q != 0);
    rst_n     <= 1'b0;
    hold_core <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic set_pace(input int search_shortest, input int search_longest, input int correction_longest,
                          input int ready, input int fv_shortest, input int fv_longest);
    search_min     = search_shortest;
    search_max     = search_longest;
    correction_max = correction_longest;
    ready_rate     = ready;
    fv_delay_min   = fv_shortest;
    fv_delay_max   = fv_longest;
  endtask

  // The next row takes the new width
  task automatic set_width(input int columns);
    @(posedge clk);
    while (load_fire !== 1'b1 || load_row_end !== 1'b1) begin
      @(posedge clk);
    end
    width_m1 <= 8'(columns - 1);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int held_transfers;

    errors            = 0;
    checks            = 0;
    gate_checks       = 0;
    reset_checks      = 0;
    shift_checks      = 0;
    capture_checks    = 0;
    gate_edges        = '{default: 0};
    loads             = 0;
    back_to_back      = 0;
    two_pending       = 0;
    column_0_loads    = 0;
    row_end_transfers = 0;
    late_transfers    = 0;
    wanted_age        = 0;
    slots_full        = 0;
    held_offers       = 0;
    resets_in_flight  = 0;
    count_carries     = 0;
    phase             = "reset";
    rst_n             = 1'b0;
    scan_en           = 1'b0;
    hold_core         = 1'b0;
    compare_on        = 1'b0;
    monitor_on        = 1'b0;
    after_shift       = 1'b0;
    frozen            = 1'b0;
    capture_load      = 1'b0;
    overlap           = 1'b0;
    width_m1          = 8'd3;
    fv_data           = '0;
    set_pace(5, 40, 12, 80, 0, 6);

    // Reset from the start, hand-overs from the first cycle after it
    repeat (2) @(posedge clk);
    monitor_on <= 1'b1;
    compare_on <= 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    phase = "first macroblocks";
    wait_results(20);

    // Column 0: one-column rows, whose transfers all end a row, then rows of
    // two and five
    phase = "column 0";
    set_width(1);
    wait_results(12);
    set_width(2);
    wait_results(12);
    set_width(5);
    wait_results(15);

    // Late final vectors: the correction waits for them, and in one-column
    // rows the results queue up behind their transfers and fill the slots
    phase = "late final vectors";
    set_pace(0, 10, 12, 90, 40, 200);
    wait_results(20);
    set_width(1);
    wait_results(20);
    set_width(4);

    // Back-to-back hand-overs: each load in the cycle after a result. The
    // correction never loads in the cycle of its own result, but the second
    // pending entry exists for that case, so it is loaded that way too.
    phase = "back-to-back";
    set_pace(0, 0, 3, 100, 0, 1);
    wait_results(60);
    overlap <= 1'b1;
    wait_results(60);
    overlap <= 1'b0;

    // MBIST start with results waiting for their transfers, and the core
    // reset that ends the hold
    phase = "MBIST";
    set_pace(5, 40, 12, 80, 30, 60);
    @(posedge clk);
    while (!(correction_q == IDLE && search_done === 1'b0 && u_old.awaiting_count_q != 0)) begin
      @(posedge clk);
    end
    hold_core <= 1'b1;
    held_transfers = transfers;
    repeat (300) @(posedge clk);
    if (transfers != held_transfers || load_fire !== 1'b0) begin
      fail($sformatf("%0d transfers or a load in the MBIST hold", transfers - held_transfers));
    end
    set_pace(5, 40, 12, 80, 0, 6);
    core_reset(4);
    wait_results(10);

    // Core reset with macroblocks in flight
    phase = "reset in mid-traffic";
    for (int i = 0; i < 4; i++) begin
      repeat ($urandom_range(20, 200)) @(posedge clk);
      while (u_old.pending_count_q == 0 || u_old.awaiting_count_q == 0) begin
        @(posedge clk);
      end
      core_reset(3);
    end
    wait_results(10);

    // Scan shift with nothing moving, a capture with nothing to load and one
    // with a load, then a reset after the last shift. The gated registers
    // move in the shift, so release 2.0 is compared again from the reset on.
    phase = "scan";
    @(posedge clk);
    frozen <= 1'b1;
    repeat (40) @(posedge clk);
    compare_on  <= 1'b0;
    scan_en     <= 1'b1;
    after_shift <= 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk);
    scan_en <= 1'b0;
    repeat (3) @(posedge clk);
    capture_load <= 1'b1;
    @(posedge clk);
    capture_load <= 1'b0;
    @(posedge clk);
    scan_en <= 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk);
    scan_en     <= 1'b0;
    after_shift <= 1'b0;
    rst_n       <= 1'b0;
    frozen      <= 1'b0;
    repeat (3) @(posedge clk);
    compare_on <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_results(10);

    // The macroblock count carries into its upper half
    phase = "count carry";
    set_width(1);
    set_pace(0, 0, 0, 100, 0, 0);
    wait_results(WRAP_RESULTS);
    if (mb_count[31:16] == 16'd0) begin
      fail($sformatf("mb_count %h after %0d results", mb_count, WRAP_RESULTS));
    end

    // Everything at random
    phase = "mixed";
    set_width(3);
    set_pace(0, 30, 20, 60, 0, 80);
    wait_results(40);

    // Every event must have been reached
    compare_on <= 1'b0;
    monitor_on <= 1'b0;
    repeat (2) @(posedge clk);
    phase = "end";
    $display("%0d loads, %0d back-to-back, %0d cycles with two pending, %0d loads in column 0",
             loads, back_to_back, two_pending, column_0_loads);
    $display("%0d row-end transfers, %0d late transfers, %0d cycles with the slots full, %0d offers in the hold",
             row_end_transfers, late_transfers, slots_full, held_offers);
    $display("%0d resets in flight, %0d carries, mb_count %h", resets_in_flight, count_carries, mb_count);
    $display("%0d gate edges checked, %0d in reset, %0d in scan shift, %0d in capture", gate_checks, reset_checks,
             shift_checks, capture_checks);
    for (int g = 0; g < GATES; g++) begin
      $display("%s gate passed %0d edges outside reset and scan", GATE_NAMES[g], gate_edges[g]);
    end
    if (back_to_back == 0 || two_pending == 0) begin
      fail("no back-to-back hand-over");
    end
    if (column_0_loads == 0 || row_end_transfers == 0) begin
      fail("no load in column 0 or no row-end transfer");
    end
    if (late_transfers == 0 || slots_full == 0) begin
      fail("no late transfer or no full slots");
    end
    if (held_offers == 0) begin
      fail("no transfer offered in the MBIST hold");
    end
    if (resets_in_flight == 0) begin
      fail("no reset with macroblocks in flight");
    end
    if (count_carries == 0) begin
      fail("no carry into the upper count");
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
      $display("BENCH FAIL nv_row_gate");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL nv_row_gate");
    $finish;
  end

endmodule
