// =============================================================================
// result_checker.sv
// Compares results with the model and times the correction
// =============================================================================

module result_checker #(
  parameter int CAPACITY      = 4096,
  parameter int LATENCY_LIMIT = 17,
  parameter int PENDING_LIMIT = 4
) (
  input  logic         clk,
  input  logic         restart,
  input  logic         quiet,
  input  logic [127:0] res_data,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic         fv_valid,
  input  logic         fv_ready,
  output logic [31:0]  received,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HOLD = 0.5ns;

  // ---------------------------------------------------------------------------
  // Case contents and settings
  // ---------------------------------------------------------------------------

  logic [127:0] expected [0:CAPACITY-1];
  int           case_count;
  int           case_frames;
  int           repeats;
  int           ready_percent;

  // ---------------------------------------------------------------------------
  // Progress and figures
  // ---------------------------------------------------------------------------

  longint       fv_time [0:CAPACITY-1];
  longint       cycle;
  int           fv_count;
  bit           presenting;
  bit           stalled;
  logic [127:0] held_data;
  longint       first_cycle;
  longint       last_cycle;
  int           worst_latency;
  int           corrections;
  int           mismatches;

  initial begin
    case_count    = 0;
    case_frames   = 1;
    repeats       = 1;
    ready_percent = 100;
    cycle         = 0;
    fv_count      = 0;
    presenting    = 1'b0;
    stalled       = 1'b0;
    held_data     = '0;
    first_cycle   = 0;
    last_cycle    = 0;
    worst_latency = -1;
    corrections   = 0;
    mismatches    = 0;
    errors        = 0;
    received      = '0;
    res_ready     = 1'b1;
  end

  // Unused entries keep ones in the reserved bits, which no result can carry
  task automatic load(input string path, input int count, input int frames);
    case_count  = count;
    case_frames = frames;
    for (int i = 0; i < CAPACITY; i++) begin
      expected[i] = '1;
    end
    $readmemh(path, expected);
    for (int i = 0; i < count && i < CAPACITY; i++) begin
      if (expected[i][127:124] != '0) begin
        $display("BENCH FAIL checker: %s holds fewer than %0d results", path, count);
        errors = errors + 1;
        break;
      end
    end
  endtask

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 12) begin
      $display("BENCH FAIL checker: %s at %0t", message, $time);
    end
  endfunction

  function automatic string fields(input logic [127:0] word);
    return $sformatf("mode %0d v0 (%0d,%0d) v1 (%0d,%0d) v2 (%0d,%0d) v3 (%0d,%0d) cost %0d mb (%0d,%0d) frame %0d",
                     word[1:0],
                     $signed(word[11:2]),  $signed(word[21:12]),
                     $signed(word[31:22]), $signed(word[41:32]),
                     $signed(word[51:42]), $signed(word[61:52]),
                     $signed(word[71:62]), $signed(word[81:72]),
                     word[99:82], word[107:100], word[115:108], word[123:116]);
  endfunction

  // A case sent again goes on counting frames from where its last pass ended
  function automatic logic [127:0] expected_at(input int index);
    logic [127:0] word;
    word          = expected[index % case_count];
    word[123:116] = word[123:116] + 8'((index / case_count) * case_frames);
    return word;
  endfunction

  // Every vector must be a search candidate: whole pels, dx -16..15, dy -8..7
  function automatic void check_vectors(input int index, input logic [127:0] word);
    logic signed [9:0] component;
    for (int i = 0; i < 8; i++) begin
      component = word[2 + 10 * i +: 10];
      if (component[1:0] != 2'b00 || component < (i % 2 ? -32 : -64) || component > (i % 2 ? 28 : 60)) begin
        fail($sformatf("result %0d carries vector component %0d outside the search window", index, component));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Checks, sampled mid-cycle
  // ---------------------------------------------------------------------------

  function automatic void sample();
    int           index;
    int           latency;
    logic [127:0] want;

    if (quiet && res_valid) begin
      fail("res_valid high while the core must hold its results");
    end
    if (restart) begin
      return;
    end

    if (stalled && !res_valid) begin
      fail($sformatf("result %0d withdrawn before it was taken", received));
    end else if (stalled && res_data != held_data) begin
      fail($sformatf("result %0d changed while stalled", received));
    end

    // Correction latency, counted from the fv transfer of the left neighbour
    index = int'(received);
    if (res_valid && !presenting && case_count > 0) begin
      if (index >= case_count * repeats) begin
        fail("result beyond the end of the case");
      end else if (expected_at(index)[107:100] != 8'd0) begin
        if (fv_count < index) begin
          fail($sformatf("result %0d presented before fv %0d was taken", index, index - 1));
        end else begin
          latency = int'(cycle - fv_time[(index - 1) % CAPACITY]);
          corrections = corrections + 1;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          assert (latency <= LATENCY_LIMIT)
            else $error("correction of result %0d took %0d cycles", index, latency);
        end
      end
    end
    presenting = res_valid;

    // Transfer
    if (res_valid && res_ready) begin
      check_vectors(index, res_data);
      if (res_data[127:124] !== 4'b0000) begin
        fail($sformatf("result %0d has bits 127 to 124 at %b", index, res_data[127:124]));
      end
      want = expected_at(index);
      if (res_data !== want) begin
        mismatches = mismatches + 1;
        fail($sformatf("result %0d mismatch\n  got      %s\n  expected %s", index, fields(res_data), fields(want)));
      end
      if (received == 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
      received   = received + 1;
      presenting = 1'b0;
    end
    stalled   = res_valid && !res_ready;
    held_data = res_data;

    if (fv_valid && fv_ready) begin
      fv_time[fv_count % CAPACITY] = cycle;
      fv_count = fv_count + 1;
    end
    if (int'(received) - fv_count > PENDING_LIMIT) begin
      fail($sformatf("%0d results await their final vectors", int'(received) - fv_count));
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      sample();

      @(posedge clk);
      #(HOLD);
      cycle = cycle + 1;
      if (restart) begin
        received   = '0;
        fv_count   = 0;
        presenting = 1'b0;
        stalled    = 1'b0;
      end
      res_ready = (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
    end
  end

endmodule
