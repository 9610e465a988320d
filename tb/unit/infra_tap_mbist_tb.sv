// =============================================================================
// infra_tap_mbist_tb.sv
// Unit testbench of the TAP, MBIST and SRAM wrappers
// =============================================================================

`timescale 1ns / 1ps

// The testbench drives its inputs with nonblocking assignments, as a
// register would
/* verilator lint_off INITIALDLY */

module infra_tap_mbist_tb;

  localparam int  MACROS   = 14;
  localparam real CLK_HALF = 3.75;
  localparam real TCK_HALF = 25.15;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE    = 32'h11E1_E001;

  logic clk;
  logic rst_n;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic engine_idle;

  int errors;
  int checks;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever #(TCK_HALF) tck = ~tck;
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

  logic         mbist_request;
  logic         run;
  logic         hold_core;
  logic         hold_next;
  logic         done;
  logic         refused;
  logic         op_valid;
  logic         op_port;
  logic         op_write;
  logic [7:0]   op_addr;
  logic         op_data;
  logic         op_compare;
  logic         collar_clock_enable;
  logic [13:0]  fail;
  logic [111:0] first;

  tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_request (mbist_request),
    .mbist_done    (done),
    .mbist_refused (refused),
    .mbist_fail    (fail),
    .mbist_first   (first)
  );

  mbist_ctrl u_mbist (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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

  // Functional side of the wrappers
  logic        a_en [MACROS];
  logic        b_en [MACROS];
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [7:0]  b_addr;
  logic [31:0] b_dout [MACROS];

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
      .scan_en      (1'b0),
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
      .first_addr   (first[8*m +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // Run monitor
  // ---------------------------------------------------------------------------

  int runs_started;

  always @(posedge run) begin
    runs_started++;
  end

  // hold_next is what hold_core takes at the next clk edge
  logic hold_expected;
  logic hold_compare;

  always @(posedge clk) begin
    hold_expected <= hold_next;
    hold_compare  <= rst_n;
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && hold_compare === 1'b1 && hold_core !== hold_expected) begin
      check(1'b0, $sformatf("hold_core %b after hold_next %b", hold_core, hold_expected));
    end
  end

  // TDO changes only after a falling edge of TCK
  always @(tdo) begin
    if (trst_n === 1'b1 && tck !== 1'b0) begin
      check(1'b0, "tdo changed while tck is high");
    end
  end

  // ---------------------------------------------------------------------------
  // JTAG host
  // ---------------------------------------------------------------------------

  // The host drives TMS and TDI after the falling edge and samples TDO on the
  // rising edge. Each step starts just after a falling edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [127:0] value, output logic [127:0] captured);
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
    check(captured === 4'b0101, $sformatf("IR capture %b, expected 0101", captured));
  endtask

  task automatic request_mbist(input logic value);
    logic [127:0] captured;
    load_ir(IR_MBIST_CTRL);
    shift_dr(1, {127'b0, value}, captured);
  endtask

  task automatic read_status(output logic [127:0] status);
    load_ir(IR_MBIST_STATUS);
    shift_dr(128, '0, status);
  endtask

  task automatic check_status(input logic done_value, input logic refused_value, input int fault_macro,
                              input logic [7:0] fault_address, input string where);
    logic [127:0] status;
    read_status(status);
    check(status[0] === done_value, $sformatf("status done %b, expected %b (%s)", status[0], done_value, where));
    check(status[1] === refused_value, $sformatf("status refused %b, expected %b (%s)", status[1], refused_value, where));
    for (int m = 0; m < MACROS; m++) begin
      logic       want_fail;
      logic [7:0] want_first;
      want_fail  = done_value && (m == fault_macro);
      want_first = want_fail ? fault_address : 8'h00;
      check(status[2 + m] === want_fail,
            $sformatf("macro %0d fail %b, expected %b (%s)", m, status[2 + m], want_fail, where));
      check(status[16 + 8*m +: 8] === want_first,
            $sformatf("macro %0d first address %h, expected %h (%s)", m, status[16 + 8*m +: 8], want_first, where));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Functional access to the wrappers
  // ---------------------------------------------------------------------------

  task automatic functional_check();
    logic [31:0] word;
    for (int m = 0; m < MACROS; m++) begin
      @(posedge clk);
      a_en[m] <= 1'b1;
      a_addr  <= 8'(3 * m + 1);
      a_din   <= {8'(m), 24'hC0FFEE};
      @(posedge clk);
      a_en[m] <= 1'b0;
    end
    for (int m = 0; m < MACROS; m++) begin
      @(posedge clk);
      b_en[m] <= 1'b1;
      b_addr  <= 8'(3 * m + 1);
      @(posedge clk);
      b_en[m] <= 1'b0;
      @(posedge clk);
      word = b_dout[m];
      check(word === {8'(m), 24'hC0FFEE}, $sformatf("macro %0d functional read %h", m, word));
    end
  endtask

  // ---------------------------------------------------------------------------
  // MBIST run
  // ---------------------------------------------------------------------------

  task automatic mbist_run(input int fault_macro, input int fault_address, input int fault_bit,
                           input bit fault_value, input string name);
    int started;
    started = runs_started;
    if (fault_macro >= 0) begin
      sram_fault_pkg::inject_fault(fault_macro, fault_address, fault_bit, fault_value);
    end else begin
      sram_fault_pkg::clear_fault();
    end
    engine_idle = 1'b1;
    request_mbist(1'b1);
    repeat (4) move(1'b0);
    check(runs_started == started + 1, $sformatf("MBIST run not started (%s)", name));
    check(hold_core === 1'b1, $sformatf("hold_core low during the run (%s)", name));
    check_status(1'b0, 1'b0, -1, 8'h00, {name, ", running"});
    wait (done === 1'b1);
    repeat (4) move(1'b0);
    check(run === 1'b0, $sformatf("run still high after done (%s)", name));
    check_status(1'b1, 1'b0, fault_macro, 8'(fault_address), name);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [127:0] captured;
    logic [127:0] pattern;

    errors       = 0;
    checks       = 0;
    runs_started = 0;
    rst_n        = 1'b0;
    trst_n       = 1'b0;
    tms          = 1'b1;
    tdi          = 1'b0;
    engine_idle  = 1'b0;
    a_addr       = '0;
    a_din        = '0;
    b_addr       = '0;
    for (int m = 0; m < MACROS; m++) begin
      a_en[m] = 1'b0;
      b_en[m] = 1'b0;
    end
    sram_fault_pkg::clear_fault();

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    // IDCODE from the first TCK edge after trst_n rises
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    move(1'b0);
    shift_dr(32, '0, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("IDCODE after trst_n %h", captured[31:0]));

    // IDCODE again after a reset by TMS
    load_ir(IR_BYPASS);
    tap_reset_by_tms();
    shift_dr(32, '0, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("IDCODE after TMS reset %h", captured[31:0]));

    // BYPASS, also for an unused code
    pattern = {$urandom, $urandom, $urandom, $urandom};
    load_ir(IR_BYPASS);
    shift_dr(41, pattern, captured);
    check(captured[40:0] === {pattern[39:0], 1'b0}, $sformatf("BYPASS gave %h", captured[40:0]));
    load_ir(4'b0110);
    shift_dr(41, pattern, captured);
    check(captured[40:0] === {pattern[39:0], 1'b0}, $sformatf("unused code gave %h", captured[40:0]));

    // IDCODE selected by its code
    load_ir(IR_IDCODE);
    shift_dr(32, '0, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("IDCODE by instruction %h", captured[31:0]));

    // Status before any run, and a write of 0 requests nothing
    check_status(1'b0, 1'b0, -1, 8'h00, "before any run");
    request_mbist(1'b0);
    repeat (8) move(1'b0);
    check(runs_started == 0, "MBIST_CTRL of 0 started a run");

    // Functional writes and reads through the wrappers
    functional_check();

    // Start refused while the engine is busy
    engine_idle = 1'b0;
    request_mbist(1'b1);
    repeat (4) move(1'b0);
    check(runs_started == 0, "run started while the engine is busy");
    check(hold_core === 1'b0, "hold_core set by a refused start");
    check_status(1'b0, 1'b1, -1, 8'h00, "refused start");

    // Run with a stuck-at-1 bit
    mbist_run(5, 32'h37, 13, 1'b1, "stuck-at-1 in macro 5");

    // Neither a TAP reset nor a core reset starts a run
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    move(1'b0);
    repeat (4) @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    check(hold_core === 1'b0, "hold_core kept through the core reset");
    rst_n <= 1'b1;
    repeat (8) move(1'b0);
    check(runs_started == 1, "a reset started a run");
    check_status(1'b0, 1'b0, -1, 8'h00, "after core reset");

    // Stuck-at-0 at the top address of the last macro
    mbist_run(13, 32'hFF, 31, 1'b0, "stuck-at-0 in macro 13");

    // No fault, with functional enables held high across both BIST_EN
    // changes. The wrappers must keep them off the macros, whose model
    // reports any access next to a change.
    @(posedge clk);
    a_addr <= 8'h11;
    b_addr <= 8'h22;
    a_din  <= 32'h5A5A_5A5A;
    for (int m = 0; m < MACROS; m++) begin
      a_en[m] <= 1'b1;
      b_en[m] <= 1'b1;
    end
    mbist_run(-1, 0, 0, 1'b0, "no fault, functional enables high");
    for (int m = 0; m < MACROS; m++) begin
      a_en[m] <= 1'b0;
      b_en[m] <= 1'b0;
    end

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
