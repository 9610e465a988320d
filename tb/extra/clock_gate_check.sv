// =============================================================================
// clock_gate_check.sv
// Edge and reset checks bound into every clock gate cell
// =============================================================================

module clock_gate_check (
  input logic clock,
  input logic gated_clock
);

  timeunit 1ns;
  timeprecision 1ps;

  import clock_gate_check_pkg::*;

  string   name;
  bit      in_lane;
  bit      opened;
  bit      seen_in_reset;
  realtime clock_rise_here;
  realtime period_here;
  int      clock_rises;
  int      gated_rises;
  int      clock_rises_before;
  int      gated_rises_before;

  // The lanes hold no register with a reset, so their gates have no reset term
  initial begin
    name               = $sformatf("%m");
    in_lane            = contains(name, ".u_lane.");
    opened             = 1'b0;
    seen_in_reset      = 1'b0;
    clock_rise_here    = 0.0;
    period_here        = 0.0;
    clock_rises        = 0;
    gated_rises        = 0;
    clock_rises_before = 0;
    gated_rises_before = 0;
    gates              = gates + 1;
    lane_gates         = lane_gates + int'(in_lane);
  end

  // ---------------------------------------------------------------------------
  // Gated edges
  // ---------------------------------------------------------------------------

  always @(posedge gated_clock) begin
    gated_rises = gated_rises + 1;
    if (!opened) begin
      opened       = 1'b1;
      gates_opened = gates_opened + 1;
    end
    if (edges_armed && !(clock_high && clock_rise == $realtime)) begin
      gate_fail(name, $sformatf("rose at %0t, away from a rising edge of clk", $time));
    end
  end

  // ---------------------------------------------------------------------------
  // Reset windows
  // ---------------------------------------------------------------------------

  always @(posedge clock) begin
    period_here     = $realtime - clock_rise_here;
    clock_rise_here = $realtime;
    clock_rises     = clock_rises + 1;
  end

  // lite_clk runs at half the rate of clk, which tells the register file's
  // gates from the core's
  function automatic bit in_window();
    bit on_lite_clock;
    on_lite_clock = period_here > 1.5 * clock_period;
    if (in_lane) begin
      return 1'b0;
    end
    case (reset_window)
      BOTH_RESETS: return 1'b1;
      CORE_RESET:  return !on_lite_clock;
      LITE_RESET:  return on_lite_clock;
      default:     return 1'b0;
    endcase
  endfunction

  // Half a cycle after each edge of its clock, a gate in reset must have
  // passed that edge
  always @(negedge clock) begin
    if (in_window() && clock_rises != clock_rises_before) begin
      if (gated_rises - gated_rises_before != clock_rises - clock_rises_before) begin
        gate_fail(name, $sformatf("stopped an edge in reset at %0t", $time));
      end else if (!seen_in_reset) begin
        seen_in_reset  = 1'b1;
        gates_in_reset = gates_in_reset + 1;
      end
    end
    clock_rises_before = clock_rises;
    gated_rises_before = gated_rises;
  end

endmodule
