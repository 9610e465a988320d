// =============================================================================
// tap_driver.sv
// IEEE 1149.1 host on its own TCK
// =============================================================================

// TCK runs at 50.05 ns, so that its edges drift across every phase of clk
module tap_driver #(
  parameter realtime HALF_PERIOD = 25.025ns,
  parameter realtime PHASE       = 3.3ns
) (
  output logic        tck,
  output logic        tms,
  output logic        tdi,
  output logic        trst_n,
  input  logic        tdo,
  output int          errors,
  output logic [31:0] steps
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SETTLE = 1ns;

  bit running;

  initial begin
    running = 1'b0;
    tck     = 1'b0;
    tms     = 1'b1;
    tdi     = 1'b0;
    trst_n  = 1'b1;
    errors  = 0;
    steps   = '0;
    #(SETTLE);
    trst_n  = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // TCK, free-running once started
  // ---------------------------------------------------------------------------

  task automatic start_clock();
    running = 1'b1;
  endtask

  initial begin
    wait (running);
    #(PHASE);
    forever begin
      #(HALF_PERIOD);
      tck = ~tck;
    end
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("BENCH FAIL tap: %s at %0t", message, $time);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // One TCK cycle: TMS and TDI change after the falling edge, TDO is taken
  // at the rising edge
  // ---------------------------------------------------------------------------

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #(SETTLE);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    steps = steps + 1;
  endtask

  // Outside Shift-IR and Shift-DR the TAP must hold tdo low
  task automatic move(input logic tms_value);
    logic bit_out;
    step(tms_value, 1'b0, bit_out);
    if (bit_out !== 1'b0) begin
      fail($sformatf("tdo %b outside a shift state", bit_out));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  task automatic release_trst();
    trst_n = 1'b1;
  endtask

  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // trst_n rises after a falling edge with TMS low, so the very next rising
  // edge must already move the controller from Test-Logic-Reset to Run-Test/Idle
  task automatic pulse_trst();
    @(negedge tck);
    #(SETTLE);
    trst_n = 1'b0;
    tms    = 1'b1;
    repeat (3) begin
      @(negedge tck);
      #(SETTLE);
      if (tdo !== 1'b0) begin
        fail($sformatf("tdo %b while trst_n is low", tdo));
      end
    end
    tms    = 1'b0;
    trst_n = 1'b1;
    @(posedge tck);
    steps = steps + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Scans, entered and left in Run-Test/Idle
  // ---------------------------------------------------------------------------

  task automatic shift(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] data_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(4, {124'd0, code}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(length, data_in, data_out);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
    if (captured !== leros_ime_tb_pkg::IR_CAPTURE) begin
      fail($sformatf("instruction capture %b, expected 0101", captured));
    end
  endtask

endmodule
