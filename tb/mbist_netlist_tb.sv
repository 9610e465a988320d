// =============================================================================
// mbist_netlist_tb.sv
// MBIST run through the TAP with one stuck-at bit
// =============================================================================

module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import leros_ime_tb_pkg::*;

  localparam int MACROS    = 14;
  localparam int MAX_POLLS = 40;

  // ---------------------------------------------------------------------------
  // Ports of the block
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

  int          tap_errors;
  logic [31:0] tap_steps;

  leros_ime dut (.*);

  tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo),
    .errors (tap_errors),
    .steps  (tap_steps)
  );

  // ---------------------------------------------------------------------------
  // Core clock
  // ---------------------------------------------------------------------------

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle functional inputs
  // ---------------------------------------------------------------------------

  initial begin
    rst_n        = 1'b0;
    axil_aresetn = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    cur_tdata    = '0;
    cur_tvalid   = 1'b0;
    cur_tlast    = 1'b0;
    cur_tuser    = 1'b0;
    ref_tdata    = '0;
    ref_tvalid   = 1'b0;
    ref_tlast    = 1'b0;
    ref_tuser    = 1'b0;
    fv_data      = '0;
    fv_valid     = 1'b0;
    res_ready    = 1'b1;
    axil_awaddr  = '0;
    axil_awvalid = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b1;
    axil_araddr  = '0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  int          fault_macro;
  int          fault_address;
  int          fault_bit;
  int          fault_value;
  int          expect_macro;
  int          expect_address;
  int          failures;
  logic [127:0] status;
  logic [127:0] data_out;

  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction

  initial begin
    int polls;

    if (!$value$plusargs("fault_macro=%d", fault_macro)) fault_macro = 3;
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 167;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 21;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 0;
    if (!$value$plusargs("expect_macro=%d", expect_macro)) expect_macro = fault_macro;
    if (!$value$plusargs("expect_address=%d", expect_address)) expect_address = fault_address;
    failures = 0;
    if (expect_macro < 0 || expect_macro >= MACROS) begin
      fail($sformatf("expected macro %0d is not one of the %0d macros", expect_macro, MACROS));
    end
    sram_fault_pkg::inject_fault(fault_macro, fault_address, fault_bit, fault_value[0]);
    $display("fault: macro %0d, address 0x%02h, bit %0d stuck at %0d; expected report: macro %0d at 0x%02h",
             fault_macro, fault_address, fault_bit, fault_value, expect_macro, expect_address);

    // Resets released on clk, then the TAP
    repeat (8) @(posedge clk);
    #1ns;
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    u_tap.start_clock();
    u_tap.release_trst();
    u_tap.reset_by_tms();

    u_tap.load_ir(IR_IDCODE);
    u_tap.scan_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read 0x%08h", data_out[31:0]));
    end

    // Request, then poll the status until done
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.scan_dr(1, 128'd1, data_out);
    polls  = 0;
    status = '0;
    u_tap.load_ir(IR_MBIST_STATUS);
    while (status[0] !== 1'b1 && polls < MAX_POLLS) begin
      repeat (400) @(posedge clk);
      u_tap.scan_dr(128, '0, status);
      polls++;
    end
    $display("MBIST status %032h after %0d polls", status, polls);

    // Exactly the faulty macro fails, at the faulty address
    if ($isunknown(status)) begin
      fail("status holds unknown bits");
    end else if (status[0] !== 1'b1) begin
      fail("MBIST did not finish");
    end else begin
      if (status[1] !== 1'b0) begin
        fail("the request was refused");
      end
      for (int m = 0; m < MACROS; m++) begin
        $display("macro %2d: %s, first failing address 0x%02h", m,
                 status[2 + m] ? "fail" : "pass", status[16 + 8 * m +: 8]);
        if (status[2 + m] !== (m == expect_macro)) begin
          fail($sformatf("macro %0d reports %s", m, status[2 + m] ? "a failure" : "no failure"));
        end
      end
      if (expect_macro >= 0 && expect_macro < MACROS &&
          status[16 + 8 * expect_macro +: 8] !== expect_address[7:0]) begin
        fail($sformatf("first failing address of macro %0d is 0x%02h, expected 0x%02h",
                       expect_macro, status[16 + 8 * expect_macro +: 8], expect_address[7:0]));
      end
    end

    if (failures == 0 && tap_errors == 0 && sram_fault_pkg::violations == 0) begin
      $display("MBIST CHECK PASS");
    end else begin
      $display("MBIST CHECK FAIL: %0d faults, %0d TAP errors, %0d macro rule violations",
               failures, tap_errors, sram_fault_pkg::violations);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2ms);
    $error("watchdog: no verdict after 2 ms");
    $finish;
  end

endmodule
