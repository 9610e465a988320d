// =============================================================================
// watchdog.sv
// Ends a stalled or overlong run
// =============================================================================

module watchdog (
  input  logic        clk,
  input  logic [31:0] progress
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned idle_limit;
  int unsigned cycle_limit;
  int unsigned idle_cycles;
  int unsigned cycles;
  logic [31:0] last_progress;

  initial begin
    idle_limit    = 20000;
    cycle_limit   = 400000;
    idle_cycles   = 0;
    cycles        = 0;
    last_progress = '0;
  end

  task automatic set_limits(input int unsigned idle, input int unsigned total);
    idle_limit  = idle;
    cycle_limit = total;
  endtask

  always @(posedge clk) begin
    cycles = cycles + 1;
    if (progress != last_progress) begin
      idle_cycles = 0;
    end else begin
      idle_cycles = idle_cycles + 1;
    end
    last_progress = progress;

    if (idle_cycles > idle_limit) begin
      $display("BENCH FAIL watchdog: no progress for %0d cycles at %0t", idle_limit, $time);
      $finish;
    end
    if (cycles > cycle_limit) begin
      $display("BENCH FAIL watchdog: run exceeded %0d cycles at %0t", cycle_limit, $time);
      $finish;
    end
  end

endmodule
