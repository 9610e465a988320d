// =============================================================================
// random_start_monitor.sv
// Core reset timing from a random start
// =============================================================================

module random_start_monitor (
  input  logic clk,
  input  logic core_rst_n
);

  timeunit 1ps;
  timeprecision 1ps;

  // The synchronizer output that starts low gives the core's asynchronous
  // resets no edge, so its registers keep their start values until the first
  // clk edge in reset. A synchronizer output that starts high falls with
  // rst_n, and the reset acts at that edge. No check is held off around it,
  // because the Leros-IME Specification, section 4.1, defines the ready and
  // valid outputs of a domain in reset.
  initial begin
    #1;
    $display("RANDOM START core reset starts %s", core_rst_n ? "released" : "asserted");
    if (core_rst_n) begin
      @(negedge core_rst_n);
    end else begin
      @(posedge clk);
    end
    $display("RANDOM START core reset acts at %0d ps", $time);
  end

endmodule

bind leros_ime_tb random_start_monitor u_random_start (
  .clk        (clk),
  .core_rst_n (dut.u_clock_reset.core_rst_n)
);
