// =============================================================================
// fv_responder.sv
// Returns each macroblock's final vectors after its result
// =============================================================================

module fv_responder #(
  parameter int CAPACITY = 4096
) (
  input  logic        clk,
  input  logic        restart,
  input  logic        quiet,
  input  logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] fv_data,
  output logic        fv_valid,
  input  logic        fv_ready,
  output logic [31:0] sent,
  output int          errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HOLD = 0.5ns;

  // ---------------------------------------------------------------------------
  // Case contents and settings
  // ---------------------------------------------------------------------------

  logic [63:0] vectors [0:CAPACITY-1];
  bit          frame_end [0:CAPACITY-1];
  int          case_count;
  int          repeats;
  int          delay_min;
  int          delay_max;
  int          hold_every;
  int          hold_cycles;
  int          hold_index;
  int          hold_length;
  bit          offer_early;

  // ---------------------------------------------------------------------------
  // Progress
  // ---------------------------------------------------------------------------

  longint      due [0:CAPACITY-1];
  longint      cycle;
  int          results;
  bit          res_taken;
  bit          fv_taken;
  bit          early;

  initial begin
    case_count  = 0;
    repeats     = 1;
    delay_min   = 2;
    delay_max   = 4;
    hold_every  = 0;
    hold_cycles = 0;
    hold_index  = -1;
    hold_length = 0;
    offer_early = 1'b0;
    cycle       = 0;
    results     = 0;
    res_taken   = 1'b0;
    fv_taken    = 1'b0;
    early       = 1'b0;
    errors      = 0;
    sent        = '0;
    fv_valid    = 1'b0;
    fv_data     = '0;
  end

  task automatic load(input string path, input int count);
    case_count = count;
    $readmemh(path, vectors);
    clear_frame_ends();
  endtask

  // The transfer of a frame's last macroblock waits for the next frame's
  // first result, which needs no final vectors of the frame before
  task automatic mark_frame_end(input int index);
    frame_end[index % CAPACITY] = 1'b1;
  endtask

  task automatic clear_frame_ends();
    for (int i = 0; i < CAPACITY; i++) begin
      frame_end[i] = 1'b0;
    end
  endtask

  function automatic bit waits_for_next_frame(input int index);
    return frame_end[index % CAPACITY] && results < index + 2;
  endfunction

  task automatic set_delay(input int minimum, input int maximum);
    delay_min = minimum;
    delay_max = maximum;
  endtask

  // Every n-th transfer waits the given number of cycles instead
  task automatic set_hold(input int every, input int cycles);
    hold_every  = every;
    hold_cycles = cycles;
  endtask

  // One chosen transfer waits the given number of cycles
  task automatic hold_transfer(input int index, input int cycles);
    hold_index  = index;
    hold_length = cycles;
  endtask

  function automatic int draw_delay(input int index);
    if (index == hold_index) begin
      return hold_length;
    end
    if (hold_every > 0 && index % hold_every == hold_every - 1) begin
      return hold_cycles;
    end
    return $urandom_range(delay_max, delay_min);
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("BENCH FAIL fv: %s at %0t", message, $time);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Responder
  // ---------------------------------------------------------------------------

  // With offer_early set, transfer 0 is offered straight after a core reset,
  // ahead of its result, to check that fv_ready waits for the result
  initial begin
    forever begin
      @(negedge clk);
      res_taken = res_valid && res_ready;
      fv_taken  = fv_valid && fv_ready;
      if (quiet && fv_ready) begin
        fail("fv_ready high while the core must refuse transfers");
      end
      if (fv_taken && int'(sent) >= results) begin
        fail($sformatf("transfer %0d accepted before its result", sent));
      end

      @(posedge clk);
      #(HOLD);
      cycle = cycle + 1;
      if (restart) begin
        results  = 0;
        sent     = '0;
        fv_valid = 1'b0;
        early    = offer_early;
      end else begin
        if (res_taken) begin
          due[results % CAPACITY] = cycle + draw_delay(results);
          results = results + 1;
        end
        if (fv_taken) begin
          sent     = sent + 1;
          fv_valid = 1'b0;
          early    = 1'b0;
        end
      end

      if (!fv_valid && int'(sent) < case_count * repeats) begin
        if ((int'(sent) < results && cycle >= due[sent % CAPACITY] && !waits_for_next_frame(int'(sent))) ||
            (early && sent == 0)) begin
          fv_valid = 1'b1;
        end
      end
      if (case_count > 0) begin
        fv_data = vectors[sent % case_count];
      end
    end
  end

endmodule
