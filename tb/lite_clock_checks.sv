// =============================================================================
// lite_clock_checks.sv
// Register file reads of core-clock state
// =============================================================================

module lite_clock_checks (
  input logic        lite_clk,
  input logic        ar_take,
  input logic [7:0]  axil_araddr,
  input logic [3:0]  status,
  input logic [31:0] mb_count
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] WORD_STATUS   = 6'h04;
  localparam logic [5:0] WORD_MB_COUNT = 6'h05;

  // lite_clk rises after the clk registers of the same time step have
  // changed, but the cells take their old values, so a read must never share
  // a time step with a change of its source. Both orders within the step are
  // checked, because the simulator does not fix it.
  realtime status_change;
  realtime status_read;
  realtime count_change;
  realtime count_read;

  initial begin
    status_change = -1.0;
    status_read   = -1.0;
    count_change  = -1.0;
    count_read    = -1.0;
  end

  // Reads taken
  always @(posedge lite_clk) begin
    if (ar_take === 1'b1 && axil_araddr[7:2] == WORD_STATUS) begin
      status_read = $realtime;
      assert (status_change != status_read)
        else $error("STATUS read at %0.3f ns in the clk step that changed it", $realtime);
    end
    if (ar_take === 1'b1 && axil_araddr[7:2] == WORD_MB_COUNT) begin
      count_read = $realtime;
      assert (count_change != count_read)
        else $error("MB_COUNT read at %0.3f ns in the clk step that changed it", $realtime);
    end
  end

  // Source changes
  always @(status) begin
    status_change = $realtime;
    assert (status_change != status_read)
      else $error("STATUS changed at %0.3f ns in the step of its read", $realtime);
  end

  always @(mb_count) begin
    count_change = $realtime;
    assert (count_change != count_read)
      else $error("MB_COUNT changed at %0.3f ns in the step of its read", $realtime);
  end

endmodule

bind axil_regs lite_clock_checks u_lite_clock_checks (
  .lite_clk    (lite_clk),
  .ar_take     (ar_take),
  .axil_araddr (axil_araddr),
  .status      (status),
  .mb_count    (mb_count)
);
