// =============================================================================
// gate_activity.sv
// Closed-cycle count of each clock gate
// =============================================================================

module gate_activity (
  input  logic clk,
  input  logic enable,
  input  logic test_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycles;
  longint closed;
  string  path;
  int     file;

  initial begin
    cycles = 0;
    closed = 0;
  end

  // The latch passes the enable while clk is low, so the value just before
  // the rising edge is the one that the gate holds for the high phase
  always @(posedge clk) begin
    cycles = cycles + 1;
    if (!(enable | test_enable)) begin
      closed = closed + 1;
    end
  end

  final begin
    if ($value$plusargs("gate_activity=%s", path)) begin
      file = $fopen(path, "a");
      if (file != 0) begin
        $fdisplay(file, "%m %0d %0d", cycles, closed);
        $fclose(file);
      end
    end
  end

endmodule

bind clock_gate gate_activity u_gate_activity (.*);
