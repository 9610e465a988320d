// =============================================================================
// clock_gate_check_pkg.sv
// Shared state of the bound clock gate checks
// =============================================================================

package clock_gate_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    NO_RESET,
    BOTH_RESETS,
    CORE_RESET,
    LITE_RESET
  } reset_window_t;

  // ---------------------------------------------------------------------------
  // Set by the testbench
  // ---------------------------------------------------------------------------

  realtime       clock_period = 0.0;
  realtime       clock_rise   = -1.0;
  bit            clock_high   = 1'b0;
  bit            edges_armed  = 1'b0;
  reset_window_t reset_window = NO_RESET;

  // The clock process calls this straight after it toggles clk, before any
  // process that the edge wakes can run, so a gated edge always sees the
  // clk edge that caused it.
  function automatic void note_clock(input logic level);
    clock_high = level;
    if (level) begin
      clock_rise = $realtime;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Counted by the checks
  // ---------------------------------------------------------------------------

  int gates          = 0;
  int lane_gates     = 0;
  int gates_opened   = 0;
  int gates_in_reset = 0;
  int errors         = 0;

  function automatic void gate_fail(input string name, input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH FAIL gates: %s %s", name, message);
    end
  endfunction

  function automatic bit contains(input string text, input string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
