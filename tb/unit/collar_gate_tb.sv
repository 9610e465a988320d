// =============================================================================
// collar_gate_tb.sv
// Unit testbench of the MBIST collar clock gates
// =============================================================================

`timescale 1ns / 1ps

// The testbench drives its inputs with nonblocking assignments, as a
// register would
/* verilator lint_off INITIALDLY */

module collar_gate_tb;

  localparam int  MACROS   = 2;
  localparam real CLK_HALF = 3.3335;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic mbist_request;
  logic engine_idle;

  int errors;
  int checks;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic       run;
  logic       hold_core;
  logic       hold_next;
  logic       done;
  logic       refused;
  logic       collar_clock_enable;
  logic       op_valid;
  logic       op_port;
  logic       op_write;
  logic [7:0] op_addr;
  logic       op_data;
  logic       op_compare;

  mbist_ctrl u_mbist (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .mbist_request       (mbist_request),
    .engine_idle         (engine_idle),
    .run                 (run),
    .hold_core           (hold_core),
    .hold_next           (hold_next),
    .done                (done),
    .refused             (refused),
    .collar_clock_enable (collar_clock_enable),
    .op_valid            (op_valid),
    .op_port             (op_port),
    .op_write            (op_write),
    .op_addr             (op_addr),
    .op_data             (op_data),
    .op_compare          (op_compare)
  );

  // Release 2.0 controller on the same inputs, read through the hierarchy
  mbist_ctrl_release_2_0 u_old_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .mbist_request (mbist_request),
    .engine_idle   (engine_idle)
  );

  // Functional side of the wrappers
  logic        a_en [MACROS];
  logic        b_en [MACROS];
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [7:0]  b_addr;
  logic [31:0] b_dout [MACROS];
  logic        fail [MACROS];
  logic [7:0]  first_addr [MACROS];

  // Compare and monitor switches
  logic compare_on;
  logic monitor_on;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        bist_en;
    logic        bist_a_men;
    logic        bist_a_wen;
    logic        bist_a_ren;
    logic [7:0]  bist_a_addr;
    logic [31:0] bist_a_din;
    logic        bist_b_men;
    logic        bist_b_wen;
    logic        bist_b_ren;
    logic [7:0]  bist_b_addr;
    logic [31:0] bist_b_din;
    logic [31:0] a_dout;

    sram_2p_256x32 u_sram (
      .clk         (clk),
      .a_en        (a_en[m]),
      .a_addr      (a_addr),
      .a_din       (a_din),
      .b_en        (b_en[m]),
      .b_addr      (b_addr),
      .b_dout      (b_dout[m]),
      .bist_en     (bist_en),
      .bist_a_men  (bist_a_men),
      .bist_a_wen  (bist_a_wen),
      .bist_a_ren  (bist_a_ren),
      .bist_a_addr (bist_a_addr),
      .bist_a_din  (bist_a_din),
      .bist_b_men  (bist_b_men),
      .bist_b_wen  (bist_b_wen),
      .bist_b_ren  (bist_b_ren),
      .bist_b_addr (bist_b_addr),
      .bist_b_din  (bist_b_din),
      .a_dout      (a_dout)
    );

    mbist_collar u_collar (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .run          (run),
      .clock_enable (collar_clock_enable),
      .op_valid     (op_valid),
      .op_port      (op_port),
      .op_write     (op_write),
      .op_addr      (op_addr),
      .op_data      (op_data),
      .op_compare   (op_compare),
      .bist_en      (bist_en),
      .bist_a_men   (bist_a_men),
      .bist_a_wen   (bist_a_wen),
      .bist_a_ren   (bist_a_ren),
      .bist_a_addr  (bist_a_addr),
      .bist_a_din   (bist_a_din),
      .bist_b_men   (bist_b_men),
      .bist_b_wen   (bist_b_wen),
      .bist_b_ren   (bist_b_ren),
      .bist_b_addr  (bist_b_addr),
      .bist_b_din   (bist_b_din),
      .a_dout       (a_dout),
      .b_dout       (b_dout[m]),
      .fail         (fail[m]),
      .first_addr   (first_addr[m])
    );

    // Reference collar with its run gate held open, as in release 2.0
    logic        open_bist_en;
    logic        open_a_men;
    logic        open_a_wen;
    logic        open_a_ren;
    logic [7:0]  open_a_addr;
    logic [31:0] open_a_din;
    logic        open_b_men;
    logic        open_b_wen;
    logic        open_b_ren;
    logic [7:0]  open_b_addr;
    logic [31:0] open_b_din;
    logic        open_fail;
    logic [7:0]  open_first_addr;

    mbist_collar u_open_collar (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .run          (run),
      .clock_enable (1'b1),
      .op_valid     (op_valid),
      .op_port      (op_port),
      .op_write     (op_write),
      .op_addr      (op_addr),
      .op_data      (op_data),
      .op_compare   (op_compare),
      .bist_en      (open_bist_en),
      .bist_a_men   (open_a_men),
      .bist_a_wen   (open_a_wen),
      .bist_a_ren   (open_a_ren),
      .bist_a_addr  (open_a_addr),
      .bist_a_din   (open_a_din),
      .bist_b_men   (open_b_men),
      .bist_b_wen   (open_b_wen),
      .bist_b_ren   (open_b_ren),
      .bist_b_addr  (open_b_addr),
      .bist_b_din   (open_b_din),
      .a_dout       (a_dout),
      .b_dout       (b_dout[m]),
      .fail         (open_fail),
      .first_addr   (open_first_addr)
    );

    // Release 2.0 collar on the same broadcast and macro outputs
    mbist_collar_release_2_0 u_old_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .run        (run),
      .op_valid   (op_valid),
      .op_port    (op_port),
      .op_write   (op_write),
      .op_addr    (op_addr),
      .op_data    (op_data),
      .op_compare (op_compare),
      .a_dout     (a_dout),
      .b_dout     (b_dout[m])
    );

    // -------------------------------------------------------------------------
    // Pins against the reference
    // -------------------------------------------------------------------------

    always @(negedge clk) begin
      if (compare_on) begin
        check({bist_en, bist_a_men, bist_a_wen, bist_a_ren, bist_a_addr, bist_a_din,
               bist_b_men, bist_b_wen, bist_b_ren, bist_b_addr, bist_b_din} ===
              {open_bist_en, open_a_men, open_a_wen, open_a_ren, open_a_addr, open_a_din,
               open_b_men, open_b_wen, open_b_ren, open_b_addr, open_b_din},
              $sformatf("macro %0d BIST pins differ from the open collar", m));
        check({fail[m], first_addr[m]} === {open_fail, open_first_addr},
              $sformatf("macro %0d fail %b first %h, open collar %b %h",
                        m, fail[m], first_addr[m], open_fail, open_first_addr));
        check({bist_en, bist_a_men, bist_a_wen, bist_a_ren, bist_a_addr, bist_a_din,
               bist_b_men, bist_b_wen, bist_b_ren, bist_b_addr, bist_b_din} ===
              {u_old_collar.bist_en, u_old_collar.bist_a_men, u_old_collar.bist_a_wen, u_old_collar.bist_a_ren,
               u_old_collar.bist_a_addr, u_old_collar.bist_a_din, u_old_collar.bist_b_men, u_old_collar.bist_b_wen,
               u_old_collar.bist_b_ren, u_old_collar.bist_b_addr, u_old_collar.bist_b_din},
              $sformatf("macro %0d BIST pins differ from release 2.0", m));
        check({fail[m], first_addr[m]} === {u_old_collar.fail, u_old_collar.first_addr},
              $sformatf("macro %0d fail %b first %h, release 2.0 %b %h",
                        m, fail[m], first_addr[m], u_old_collar.fail, u_old_collar.first_addr));
      end
    end

    // -------------------------------------------------------------------------
    // Gate edges
    // -------------------------------------------------------------------------

    // Each gate must pass exactly the clk edges that its registers need. The
    // run gate covers every edge with run or the collar's run_q high. In reset
    // every gate passes every edge.
    int   collar_edges;
    int   read_edges;
    int   fail_edges;
    int   collar_seen;
    int   read_seen;
    int   fail_seen;
    logic collar_wanted;
    logic read_wanted;
    logic fail_wanted;
    logic reset_edge;
    int   reset_checks;

    initial begin
      collar_edges = 0;
      read_edges   = 0;
      fail_edges   = 0;
      collar_seen  = 0;
      read_seen    = 0;
      fail_seen    = 0;
      reset_checks = 0;
    end

    always @(posedge u_collar.collar_clk) collar_edges++;
    always @(posedge u_collar.read_clk) read_edges++;
    always @(posedge u_collar.fail_clk) fail_edges++;

    always @(posedge clk) begin
      reset_edge    = ~rst_n;
      collar_wanted = scan_en | run | u_collar.run_q;
      read_wanted   = scan_en | u_collar.check_1_q;
      fail_wanted   = scan_en | (run & ~u_collar.run_q)
                    | (u_collar.check_2_q & ~fail[m] & (u_collar.read_q != {32{u_collar.expect_2_q}}));
    end

    always @(negedge clk) begin
      if (monitor_on && reset_edge === 1'b1) begin
        reset_checks++;
        check(collar_edges - collar_seen == 1 && read_edges - read_seen == 1 && fail_edges - fail_seen == 1,
              $sformatf("macro %0d gates closed in reset: run %0d read %0d fail %0d edges", m,
                        collar_edges - collar_seen, read_edges - read_seen, fail_edges - fail_seen));
      end else if (monitor_on) begin
        check((collar_edges - collar_seen) == int'(collar_wanted === 1'b1),
              $sformatf("macro %0d run gate passed %0d edges, expected %b", m, collar_edges - collar_seen, collar_wanted));
        check((read_edges - read_seen) == int'(read_wanted === 1'b1),
              $sformatf("macro %0d read gate passed %0d edges, expected %b", m, read_edges - read_seen, read_wanted));
        check((fail_edges - fail_seen) == int'(fail_wanted === 1'b1),
              $sformatf("macro %0d fail gate passed %0d edges, expected %b", m, fail_edges - fail_seen, fail_wanted));
      end
      collar_seen = collar_edges;
      read_seen   = read_edges;
      fail_seen   = fail_edges;
    end

    // Mismatches by the port that was read
    logic port_2;
    int   mismatches [2];

    always @(posedge u_collar.collar_clk) port_2 <= u_collar.port_1_q;

    always @(posedge clk) begin
      if (rst_n === 1'b1 && u_collar.mismatch === 1'b1) begin
        mismatches[port_2]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Controller against release 2.0
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (compare_on) begin
      check({run, hold_core, hold_next, done, refused} ===
            {u_old_mbist.run, u_old_mbist.hold_core, u_old_mbist.hold_next, u_old_mbist.done, u_old_mbist.refused},
            $sformatf("controller status %b, release 2.0 %b", {run, hold_core, hold_next, done, refused},
                      {u_old_mbist.run, u_old_mbist.hold_core, u_old_mbist.hold_next, u_old_mbist.done,
                       u_old_mbist.refused}));
      check({op_valid, op_port, op_write, op_addr, op_data, op_compare} ===
            {u_old_mbist.op_valid, u_old_mbist.op_port, u_old_mbist.op_write, u_old_mbist.op_addr,
             u_old_mbist.op_data, u_old_mbist.op_compare},
            $sformatf("broadcast %b %b %b %h %b %b, release 2.0 %b %b %b %h %b %b", op_valid, op_port, op_write,
                      op_addr, op_data, op_compare, u_old_mbist.op_valid, u_old_mbist.op_port,
                      u_old_mbist.op_write, u_old_mbist.op_addr, u_old_mbist.op_data, u_old_mbist.op_compare));
      check({u_mbist.port_q, u_mbist.element_q, u_mbist.second_q, u_mbist.count_q} ===
            {u_old_mbist.port_q, u_old_mbist.element_q, u_old_mbist.second_q, u_old_mbist.count_q},
            $sformatf("sequence port %b element %0d second %b count %h, release 2.0 %b %0d %b %h",
                      u_mbist.port_q, u_mbist.element_q, u_mbist.second_q, u_mbist.count_q,
                      u_old_mbist.port_q, u_old_mbist.element_q, u_old_mbist.second_q, u_old_mbist.count_q));
    end
  end

  // The sequence gate passes an edge for a step in TEST and for the clear in
  // DRAIN, the only edges on which release 2.0 can change the counters, and
  // every edge in reset and in scan shift.
  int   sequence_edges;
  int   sequence_seen;
  int   sequence_reset_checks;
  int   sequence_shift_checks;
  logic sequence_wanted;
  logic sequence_reset;
  logic sequence_shift;

  initial begin
    sequence_edges        = 0;
    sequence_seen         = 0;
    sequence_reset_checks = 0;
    sequence_shift_checks = 0;
  end

  always @(posedge u_mbist.sequence_clk) sequence_edges++;

  always @(posedge clk) begin
    sequence_reset  = ~rst_n;
    sequence_shift  = scan_en;
    sequence_wanted = ((u_old_mbist.state_q == 2'd2) & u_old_mbist.element_done) | (u_old_mbist.state_q == 2'd3);
  end

  always @(negedge clk) begin
    if (monitor_on && sequence_reset === 1'b1) begin
      sequence_reset_checks++;
      check(sequence_edges - sequence_seen == 1,
            $sformatf("sequence gate passed %0d edges in reset", sequence_edges - sequence_seen));
    end else if (monitor_on && sequence_shift === 1'b1) begin
      sequence_shift_checks++;
      check(sequence_edges - sequence_seen == 1,
            $sformatf("sequence gate passed %0d edges in scan shift", sequence_edges - sequence_seen));
    end else if (monitor_on) begin
      check((sequence_edges - sequence_seen) == int'(sequence_wanted === 1'b1),
            $sformatf("sequence gate passed %0d edges, expected %b", sequence_edges - sequence_seen, sequence_wanted));
    end
    sequence_seen = sequence_edges;
  end

  // ---------------------------------------------------------------------------
  // Functional traffic
  // ---------------------------------------------------------------------------

  // Writes a word to every macro and reads it back, with the enables left
  // high afterwards when hold_enables is set
  task automatic functional_traffic(input logic [7:0] address, input bit hold_enables);
    @(posedge clk);
    a_addr <= address;
    a_din  <= {24'hA5C3E1, address};
    for (int m = 0; m < MACROS; m++) begin
      a_en[m] <= 1'b1;
    end
    @(posedge clk);
    b_addr <= address;
    for (int m = 0; m < MACROS; m++) begin
      a_en[m] <= 1'b0;
      b_en[m] <= 1'b1;
    end
    // Port A moves away from the read address, which the macro forbids to
    // both ports in one cycle
    @(posedge clk);
    a_addr <= address ^ 8'h80;
    for (int m = 0; m < MACROS; m++) begin
      b_en[m] <= hold_enables;
      a_en[m] <= hold_enables;
    end
    @(posedge clk);
    for (int m = 0; m < MACROS; m++) begin
      check(b_dout[m] === {24'hA5C3E1, address},
            $sformatf("macro %0d functional read %h at %h", m, b_dout[m], address));
    end
  endtask

  task automatic release_enables();
    @(posedge clk);
    for (int m = 0; m < MACROS; m++) begin
      a_en[m] <= 1'b0;
      b_en[m] <= 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic core_reset();
    @(posedge clk);
    rst_n      <= 1'b0;
    compare_on <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    // The open collar loads the controller's reset value of op_write in the
    // first cycle
    repeat (3) @(posedge clk);
    compare_on <= 1'b1;
  endtask

  task automatic start_run();
    @(posedge clk);
    engine_idle   <= 1'b1;
    mbist_request <= 1'b1;
    wait (run === 1'b1);
    @(posedge clk);
    mbist_request <= 1'b0;
  endtask

  task automatic clear_counts();
    g_macro[0].mismatches = '{0, 0};
    g_macro[1].mismatches = '{0, 0};
  endtask

  task automatic check_result(input int fault_macro, input logic [7:0] fault_address, input int per_port,
                              input string where);
    int counts [MACROS][2];
    counts[0] = g_macro[0].mismatches;
    counts[1] = g_macro[1].mismatches;
    for (int m = 0; m < MACROS; m++) begin
      logic       want_fail;
      logic [7:0] want_first;
      int         want_count;
      want_fail  = (m == fault_macro);
      want_first = want_fail ? fault_address : 8'h00;
      want_count = want_fail ? per_port : 0;
      check(fail[m] === want_fail, $sformatf("macro %0d fail %b, expected %b (%s)", m, fail[m], want_fail, where));
      check(first_addr[m] === want_first,
            $sformatf("macro %0d first address %h, expected %h (%s)", m, first_addr[m], want_first, where));
      check(counts[m][0] == want_count && counts[m][1] == want_count,
            $sformatf("macro %0d mismatches %0d on port A and %0d on port B, expected %0d each (%s)",
                      m, counts[m][0], counts[m][1], want_count, where));
    end
  endtask

  // One March C- run from start to done, with a stuck-at bit or none
  task automatic mbist_run(input int fault_macro, input int fault_address, input int fault_bit,
                           input bit fault_value, input string name);
    int per_port;
    if (fault_macro >= 0) begin
      sram_fault_pkg::inject_fault(fault_macro, fault_address, fault_bit, fault_value);
    end else begin
      sram_fault_pkg::clear_fault();
    end
    clear_counts();
    start_run();
    check(hold_core === 1'b1, $sformatf("hold_core low during the run (%s)", name));
    wait (done === 1'b1);
    @(posedge clk);
    check(run === 1'b0, $sformatf("run still high after done (%s)", name));
    // Stuck-at 1 fails the r0 reads of elements 1, 3 and 5, stuck-at 0 the
    // r1 reads of elements 2 and 4, on each port
    per_port = fault_value ? 3 : 2;
    check_result(fault_macro, 8'(fault_address), per_port, name);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors        = 0;
    checks        = 0;
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    mbist_request = 1'b0;
    engine_idle   = 1'b0;
    compare_on    = 1'b0;
    monitor_on    = 1'b0;
    a_addr        = '0;
    a_din         = '0;
    b_addr        = '0;
    for (int m = 0; m < MACROS; m++) begin
      a_en[m] = 1'b0;
      b_en[m] = 1'b0;
    end
    sram_fault_pkg::clear_fault();

    repeat (4) @(posedge clk);
    monitor_on <= 1'b1;
    core_reset();

    // Idle with functional traffic, no gate opens
    functional_traffic(8'h10, 1'b0);
    functional_traffic(8'h11, 1'b0);

    // Refused start
    @(posedge clk);
    engine_idle   <= 1'b0;
    mbist_request <= 1'b1;
    repeat (10) @(posedge clk);
    check(refused === 1'b1, "start with the engine busy not refused");
    check(run === 1'b0, "run started with the engine busy");
    mbist_request <= 1'b0;
    repeat (4) @(posedge clk);

    // Start with buffered data and the functional enables held high across
    // both BIST_EN changes
    functional_traffic(8'h20, 1'b1);
    mbist_run(1, 32'h37, 13, 1'b1, "stuck-at-1 in macro 1, buffered data");
    release_enables();

    // Fail and first address kept with every gate closed
    repeat (50) functional_traffic(8'h40, 1'b0);
    check(fail[1] === 1'b1 && first_addr[1] === 8'h37 && fail[0] === 1'b0,
          "fail or first address lost after the run");

    // Back-to-back runs, the second clears the first result
    mbist_run(0, 32'hFF, 31, 1'b0, "stuck-at-0 at the top of macro 0");
    mbist_run(-1, 0, 0, 1'b0, "no fault, right after the last run");

    // Abort by a core reset in mid-run
    sram_fault_pkg::inject_fault(1, 32'h05, 2, 1'b1);
    start_run();
    wait (u_mbist.port_q === 1'b1);
    repeat (20) @(posedge clk);
    rst_n      <= 1'b0;
    compare_on <= 1'b0;
    #1;
    check(g_macro[0].bist_en === 1'b0 && g_macro[1].bist_en === 1'b0, "BIST_EN kept through the reset");
    for (int m = 0; m < MACROS; m++) begin
      check(fail[m] === 1'b0 && first_addr[m] === 8'h00,
            $sformatf("macro %0d result not cleared by the reset with its gate closed", m));
    end
    check(collar_clock_enable === 1'b0, "collar clock enable kept through the reset");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    compare_on <= 1'b1;
    repeat (20) @(posedge clk);
    mbist_run(1, 32'h80, 0, 1'b1, "stuck-at-1 in macro 1 after an abort");

    // Scan shift opens every gate, capture leaves them to their enables
    @(posedge clk);
    compare_on <= 1'b0;
    scan_en    <= 1'b1;
    repeat (8) @(posedge clk);
    scan_en <= 1'b0;
    repeat (4) @(posedge clk);
    core_reset();
    repeat (20) @(posedge clk);
    mbist_run(0, 32'h9A, 7, 1'b1, "stuck-at-1 in macro 0 after scan");

    repeat (20) @(posedge clk);
    check(g_macro[0].reset_checks > 0 && g_macro[1].reset_checks > 0, "no edge checked in reset");
    check(sequence_reset_checks > 0 && sequence_shift_checks > 0, "no sequence gate edge checked in reset or shift");
    $display("%0d checks", checks);
    check(sram_fault_pkg::violations == 0,
          $sformatf("%0d macro rule violations", sram_fault_pkg::violations));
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
    #400us;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
