// =============================================================================
// leros_ime_extra_tb.sv
// Clock gate, MBIST collar and tracker runs of the engine
// =============================================================================

module leros_ime_extra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import leros_ime_tb_pkg::*;

  localparam realtime SKEW          = 1ns;
  localparam int      MAX_RESULTS   = 256;
  localparam int      MACROS        = 14;
  localparam int      MBIST_POLLS   = 40;

  // ---------------------------------------------------------------------------
  // Ports of the engine
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [63:0]  cur_tdata;
  logic         cur_tvalid;
  logic         cur_tready;
  logic         cur_tlast;
  logic         cur_tuser;

  logic [63:0]  ref_tdata;
  logic         ref_tvalid;
  logic         ref_tready;
  logic         ref_tlast;
  logic         ref_tuser;

  logic [63:0]  fv_data;
  logic         fv_valid;
  logic         fv_ready;

  logic [127:0] res_data;
  logic         res_valid;
  logic         res_ready;

  logic         axil_aclk;
  logic         axil_aresetn;
  logic [7:0]   axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [7:0]   axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;

  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    clock_gate_check_pkg::clock_period = period_ns * 1ns;
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
      clock_gate_check_pkg::note_clock(clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------

  leros_ime dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cur_tdata    (cur_tdata),
    .cur_tvalid   (cur_tvalid),
    .cur_tready   (cur_tready),
    .cur_tlast    (cur_tlast),
    .cur_tuser    (cur_tuser),
    .ref_tdata    (ref_tdata),
    .ref_tvalid   (ref_tvalid),
    .ref_tready   (ref_tready),
    .ref_tlast    (ref_tlast),
    .ref_tuser    (ref_tuser),
    .fv_data      (fv_data),
    .fv_valid     (fv_valid),
    .fv_ready     (fv_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .axil_aclk    (axil_aclk),
    .axil_aresetn (axil_aresetn),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n)
  );

  // Every gate is one kit cell behind clock_gate, so a check bound into the
  // cell sees each gate once, also in a flattened netlist that keeps the
  // cells as instances
  bind sg13g2_slgcp_1 clock_gate_check u_clock_gate_check (
    .clock       (CLK),
    .gated_clock (GCLK)
  );

  // ---------------------------------------------------------------------------
  // Testbench components
  // ---------------------------------------------------------------------------

  logic        restart;
  logic        quiet;
  logic        armed;
  logic        lite_armed;
  logic        mbist_hold;
  logic [31:0] cur_limit;
  logic [31:0] ref_limit;
  logic [31:0] cur_sent;
  logic [31:0] ref_sent;
  logic [31:0] fv_sent;
  logic [31:0] received;
  logic [31:0] axil_accesses;
  logic [31:0] tap_steps;
  int          cur_errors;
  int          ref_errors;
  int          fv_errors;
  int          checker_errors;
  int          axil_errors;
  int          tap_errors;

  assign restart = !rst_n;
  assign quiet   = (armed && !rst_n) || mbist_hold;

  stream_source #(.BEATS(32), .CAPACITY(4096)) u_cur (
    .clk        (clk),
    .restart    (restart),
    .quiet      (quiet),
    .unit_limit (cur_limit),
    .tdata      (cur_tdata),
    .tvalid     (cur_tvalid),
    .tready     (cur_tready),
    .tlast      (cur_tlast),
    .tuser      (cur_tuser),
    .units_sent (cur_sent),
    .errors     (cur_errors)
  );

  stream_source #(.BEATS(64), .CAPACITY(8192)) u_ref (
    .clk        (clk),
    .restart    (restart),
    .quiet      (quiet),
    .unit_limit (ref_limit),
    .tdata      (ref_tdata),
    .tvalid     (ref_tvalid),
    .tready     (ref_tready),
    .tlast      (ref_tlast),
    .tuser      (ref_tuser),
    .units_sent (ref_sent),
    .errors     (ref_errors)
  );

  fv_responder #(.CAPACITY(MAX_RESULTS)) u_fv (
    .clk       (clk),
    .restart   (restart),
    .quiet     (quiet),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .fv_data   (fv_data),
    .fv_valid  (fv_valid),
    .fv_ready  (fv_ready),
    .sent      (fv_sent),
    .errors    (fv_errors)
  );

  result_checker #(.CAPACITY(MAX_RESULTS)) u_checker (
    .clk       (clk),
    .restart   (restart),
    .quiet     (quiet),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .fv_valid  (fv_valid),
    .fv_ready  (fv_ready),
    .received  (received),
    .errors    (checker_errors)
  );

  axil_master u_axil (
    .clk          (clk),
    .armed        (lite_armed),
    .axil_aclk    (axil_aclk),
    .axil_aresetn (axil_aresetn),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .errors       (axil_errors),
    .accesses     (axil_accesses)
  );

  tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo),
    .errors (tap_errors),
    .steps  (tap_steps)
  );

  watchdog u_watchdog (
    .clk      (clk),
    .progress (cur_sent + ref_sent + fv_sent + received + axil_accesses + tap_steps)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string       test_name;
  string       cases_root;
  int          layout_revision;
  int          errors;
  longint      cycle;
  logic [31:0] frame_register;
  logic [31:0] frame_lambda;
  int          case_mbs;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH FAIL %s: %s at %0t", test_name, message, $time);
    end
  endfunction

  // The resets fall just after time 0, so that every asynchronous reset sees
  // an edge whatever state the design starts from
  initial begin
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    #(SKEW);
    rst_n        = 1'b0;
    axil_aresetn = 1'b0;
  end

  initial begin
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    armed          = 1'b0;
    lite_armed     = 1'b0;
    mbist_hold     = 1'b0;
    cur_limit      = '0;
    ref_limit      = '0;
    errors         = 0;
    cycle          = 0;
    frame_register = '0;
    frame_lambda   = '0;
    case_mbs       = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == 2) begin
      armed = 1'b1;
      clock_gate_check_pkg::edges_armed = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic set_resets(input logic core, input logic lite);
    @(posedge clk);
    #(SKEW);
    rst_n        = core;
    axil_aresetn = lite;
  endtask

  // The gates see the reset from the cycle after it is asserted, so the
  // window opens two cycles later and closes before the release
  task automatic hold_reset(input logic core, input logic lite, input clock_gate_check_pkg::reset_window_t window);
    set_resets(core, lite);
    repeat (2) @(posedge clk);
    #(SKEW);
    clock_gate_check_pkg::reset_window = window;
    repeat (12) @(posedge clk);
    #(SKEW);
    clock_gate_check_pkg::reset_window = clock_gate_check_pkg::NO_RESET;
    set_resets(1'b1, 1'b1);
    repeat (4) @(posedge axil_aclk);
  endtask

  task automatic start_up();
    repeat (8) @(posedge clk);
    u_tap.release_trst();
    set_resets(1'b1, 1'b1);
    repeat (3) @(posedge axil_aclk);
    lite_armed = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    u_axil.read(address, data);
    if (data !== want) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, data, want));
    end
  endtask

  task automatic check_parameters();
    logic [31:0] params;
    u_axil.read(REG_PARAMS, params);
    if (int'(params[23:16]) != layout_revision) begin
      fail($sformatf("PARAMS 0x%08h gives layout revision %0d, expected %0d", params, params[23:16], layout_revision));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases of one frame
  // ---------------------------------------------------------------------------

  task automatic load_case(input string name);
    logic [31:0] words [0:3];
    string       folder;
    int          width;
    int          height;

    folder = {cases_root, "/", name, "/"};
    for (int i = 0; i < 4; i++) begin
      words[i] = '1;
    end
    $readmemh({folder, "cfg.hex"}, words);
    if (words[0] !== 32'd1) begin
      fail($sformatf("case %s must hold exactly one frame", name));
      conclude();
    end
    frame_register = words[1];
    frame_lambda   = words[2];
    case_mbs       = int'(words[3]);
    width          = int'(frame_register[7:0]) + 1;
    height         = int'(frame_register[15:8]) + 1;
    if (width * height != case_mbs || case_mbs > MAX_RESULTS) begin
      fail($sformatf("case %s: %0d macroblocks for a %0dx%0d frame", name, case_mbs, width, height));
      conclude();
    end

    u_cur.load("cur", {folder, "cur.hex"}, case_mbs);
    u_ref.load("ref", {folder, "ref.hex"}, (width + 2) * height);
    u_fv.load({folder, "fv.hex"}, case_mbs);
    u_checker.load({folder, "res.hex"}, case_mbs, 1);
    u_cur.mark_frame(0);
    u_ref.mark_frame(0);
    cur_limit = case_mbs;
    ref_limit = (width + 2) * height;
    $display("case %s: %0dx%0d macroblocks, lambda %0d", name, width, height, frame_lambda);
  endtask

  task automatic run_case();
    u_axil.write(REG_FRAME, frame_register);
    u_axil.write(REG_LAMBDA, frame_lambda);
    u_axil.write(REG_CTRL, 32'd1);
    wait (int'(received) >= case_mbs && int'(fv_sent) >= case_mbs);
    repeat (20) @(posedge clk);
    if (int'(received) != case_mbs) begin
      fail($sformatf("%0d results taken, %0d expected", received, case_mbs));
    end
    expect_register(REG_MB_COUNT, case_mbs, "MB_COUNT after the frame");
  endtask

  // ---------------------------------------------------------------------------
  // MBIST through the TAP
  // ---------------------------------------------------------------------------

  // TCK starts with TMS high, so the controller is taken to Run-Test/Idle
  task automatic start_tap();
    u_tap.start_clock();
    u_tap.reset_by_tms();
  endtask

  task automatic request_mbist();
    logic [127:0] data_out;
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.scan_dr(1, 128'd1, data_out);
  endtask

  task automatic read_mbist_status(output logic [127:0] status);
    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.scan_dr(128, '0, status);
  endtask

  task automatic wait_mbist_done(output logic [127:0] status);
    int polls;
    polls  = 0;
    status = '0;
    while (!status[0] && polls < MBIST_POLLS) begin
      repeat (300) @(posedge clk);
      read_mbist_status(status);
      polls = polls + 1;
    end
    if (!status[0]) begin
      fail($sformatf("MBIST not done after %0d polls", polls));
    end
  endtask

  // Every macro passes except the one given, which fails at the address given
  function automatic logic [127:0] mbist_expected(input int macro, input logic [7:0] address);
    logic [127:0] word;
    word    = '0;
    word[0] = 1'b1;
    if (macro >= 0) begin
      word[2 + macro]             = 1'b1;
      word[16 + 8 * macro +: 8]   = address;
    end
    return word;
  endfunction

  function automatic string mbist_fields(input logic [127:0] status);
    string text;
    text = $sformatf("done %b refused %b fail %b first", status[0], status[1], status[15:2]);
    for (int m = 0; m < MACROS; m++) begin
      text = {text, $sformatf(" %02h", status[16 + 8 * m +: 8])};
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Reset windows of every kind, a search of the small case and a whole MBIST
  // run, with the bound checks watching every gate throughout
  task automatic run_gates();
    logic [127:0] status;

    // Both resets from time 0, released by start_up
    repeat (4) @(posedge clk);
    #(SKEW);
    clock_gate_check_pkg::reset_window = clock_gate_check_pkg::BOTH_RESETS;
    repeat (12) @(posedge clk);
    #(SKEW);
    clock_gate_check_pkg::reset_window = clock_gate_check_pkg::NO_RESET;
    start_up();
    check_parameters();

    // The byte gates of the register file open only for a write that enables their byte
    u_axil.write(REG_LAMBDA, 32'h0000_005A);
    u_axil.write(REG_LAMBDA, 32'h0000_00A5, 4'b1110);
    u_axil.write(REG_LAMBDA, 32'h0000_00C3, 4'b0000);
    expect_register(REG_LAMBDA, 32'h0000_005A, "LAMBDA after writes without its byte strobe");
    u_axil.write(REG_FRAME, 32'h0000_1234);
    u_axil.write(REG_FRAME, 32'h0000_5678, 4'b0000);
    expect_register(REG_FRAME, 32'h0000_1234, "FRAME after a write without byte strobes");

    hold_reset(1'b1, 1'b0, clock_gate_check_pkg::LITE_RESET);
    hold_reset(1'b0, 1'b1, clock_gate_check_pkg::CORE_RESET);

    load_case("small");
    run_case();

    start_tap();
    request_mbist();
    repeat (4) @(posedge clk);
    mbist_hold = 1'b1;
    wait_mbist_done(status);
    if (status !== mbist_expected(-1, '0)) begin
      fail($sformatf("MBIST status %s, expected every macro to pass", mbist_fields(status)));
    end

    // The core reset that ends the hold, with the register file in reset too
    mbist_hold = 1'b0;
    hold_reset(1'b0, 1'b0, clock_gate_check_pkg::BOTH_RESETS);

    $display("clock gates: %0d bound, %0d in the lanes, %0d opened, %0d passed every edge in reset",
             clock_gate_check_pkg::gates, clock_gate_check_pkg::lane_gates,
             clock_gate_check_pkg::gates_opened, clock_gate_check_pkg::gates_in_reset);
    if (clock_gate_check_pkg::gates == 0) begin
      fail("no clock gate check is bound");
    end
    if (clock_gate_check_pkg::gates_opened != clock_gate_check_pkg::gates) begin
      fail($sformatf("%0d of %0d gates never passed an edge",
                     clock_gate_check_pkg::gates - clock_gate_check_pkg::gates_opened, clock_gate_check_pkg::gates));
    end
    if (clock_gate_check_pkg::gates_in_reset != clock_gate_check_pkg::gates - clock_gate_check_pkg::lane_gates) begin
      fail($sformatf("%0d of %0d gates outside the lanes were never seen passing edges in reset",
                     clock_gate_check_pkg::gates - clock_gate_check_pkg::lane_gates - clock_gate_check_pkg::gates_in_reset,
                     clock_gate_check_pkg::gates - clock_gate_check_pkg::lane_gates));
    end
  endtask

  // One MBIST run per macro, each with a stuck-at bit in that macro alone.
  // After the port A pass the fault moves to a second address of the same
  // macro, which fails in the port B pass only, so the first failing address
  // must stay the one of port A. A last run without a fault must pass.
  localparam int FAULT_MOVE_CYCLES = 2640;

  task automatic run_mbist_each();
    logic [127:0] status;
    logic [127:0] want;
    logic [7:0]   first_address;
    logic [7:0]   second_address;
    int           first_bit;
    int           second_bit;
    bit           first_value;

    start_up();
    check_parameters();
    start_tap();

    for (int macro = 0; macro <= MACROS; macro++) begin
      first_address  = 8'(17 + 13 * macro);
      second_address = 8'(250 - 11 * macro);
      first_bit      = (7 * macro + 3) % 32;
      second_bit     = (11 * macro + 5) % 32;
      first_value    = macro[0];
      if (macro < MACROS) begin
        sram_fault_pkg::inject_fault(macro, first_address, first_bit, first_value);
      end

      request_mbist();
      repeat (4) @(posedge clk);
      mbist_hold = 1'b1;
      repeat (FAULT_MOVE_CYCLES - 4) @(posedge clk);
      if (macro < MACROS) begin
        sram_fault_pkg::inject_fault(macro, second_address, second_bit, !first_value);
      end
      wait_mbist_done(status);
      sram_fault_pkg::clear_fault();

      want = macro < MACROS ? mbist_expected(macro, first_address) : mbist_expected(-1, '0);
      if (status !== want) begin
        fail($sformatf("MBIST with faults in macro %0d at 0x%02h and 0x%02h\n  got      %s\n  expected %s",
                       macro, first_address, second_address, mbist_fields(status), mbist_fields(want)));
      end else begin
        $display("MBIST run %0d: %s", macro, mbist_fields(status));
      end
    end
    expect_register(REG_STATUS, 32'h8, "STATUS after the MBIST runs");

    // The core reset ends the hold and clears the results
    mbist_hold = 1'b0;
    hold_reset(1'b0, 1'b1, clock_gate_check_pkg::NO_RESET);
    read_mbist_status(status);
    if (status !== '0) begin
      fail($sformatf("MBIST status %s after the core reset", mbist_fields(status)));
    end
  endtask

  // The case's neighbour vectors make the correction choose every tracker
  // rank of every partition in a macroblock whose mode shows that choice
  task automatic run_tracker();
    load_case("tracker");
    start_up();
    check_parameters();
    run_case();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "gates";
    end
    if (!$value$plusargs("layout_revision=%d", layout_revision)) begin
      layout_revision = 3;
    end
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases";
    end
    #(SKEW);

    case (test_name)
      "gates":      run_gates();
      "mbist_each": run_mbist_each();
      "tracker":    run_tracker();
      default:      fail("unknown test");
    endcase

    if (sram_fault_pkg::violations != 0) begin
      fail($sformatf("%0d macro rule violations", sram_fault_pkg::violations));
    end
    if (u_checker.corrections > 0) begin
      $display("FIGURE correction_latency %0d", u_checker.worst_latency);
    end
    $display("run %s: %0d cycles", test_name, cycle);
    conclude();
  end

  task automatic conclude();
    errors = errors + cur_errors + ref_errors + fv_errors + checker_errors + axil_errors + tap_errors +
             clock_gate_check_pkg::errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

endmodule
