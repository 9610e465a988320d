// =============================================================================
// cur_ingest.sv
// Current macroblock stream into the queue macros
// =============================================================================

module cur_ingest
  import leros_ime_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [63:0]           cur_tdata,
  input  logic                  cur_tvalid,
  output logic                  cur_tready,
  input  logic                  cur_tlast,
  input  logic                  cur_tuser,

  input  logic                  hold_next,
  input  logic [MB_COUNT_W-1:0] search_mb,
  input  logic                  check_valid,
  input  logic                  check_frame_start,

  output logic [3:0]            queue_a_en,
  output logic [7:0]            queue_a_addr,
  output logic [63:0]           queue_a_din,

  output logic [MB_COUNT_W-1:0] mb_written,
  output logic                  cur_err
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // The stream inputs reach nothing but these registers. queue_a_din is the
  // data's pin register and feeds the macros directly.
  logic valid_q;
  logic last_q;
  logic user_q;
  logic ready_q;
  logic ready_seen_q;
  logic taken;

  always_ff @(posedge clk) begin
    valid_q     <= cur_tvalid;
    last_q      <= cur_tlast;
    user_q      <= cur_tuser;
    queue_a_din <= cur_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ready_q;
    end
  end

  assign cur_tready = ready_q;
  assign taken      = valid_q & ready_seen_q;

  // ---------------------------------------------------------------------------
  // Beat and macroblock count
  // ---------------------------------------------------------------------------

  logic [4:0]            beat_q;
  logic [MB_COUNT_W-1:0] mb_q;
  logic                  last_beat;
  logic                  mb_clk;

  assign last_beat = beat_q == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (taken) begin
      beat_q <= beat_q + 5'd1;
    end
  end

  // Every gate also opens while the reset is asserted, so that its registers
  // see clock edges in reset. A simulation that starts with the reset already
  // low gives the asynchronous reset no edge, and would otherwise leave them
  // at their start values.
  clock_gate u_mb_count_clock_gate (
    .clk         (clk),
    .enable      (taken & last_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mb_clk)
  );

  always_ff @(posedge mb_clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_q <= '0;
    end else begin
      mb_q <= mb_q + 1'b1;
    end
  end

  assign mb_written = mb_q;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Macroblock n is taken only while n <= search_mb + 15, so the slot that
  // the search reads is never written. Ready is registered, so it is formed
  // for the beat after the one in the pin registers and the one at the port,
  // and the port's beat counts as taken whenever ready is high.
  logic [1:0]            in_flight;
  logic [5:0]            reach;
  logic [MB_COUNT_W-1:0] ahead;
  logic                  room;

  assign in_flight = 2'(taken) + 2'(ready_q);
  assign reach     = {1'b0, beat_q} + 6'(in_flight);
  assign ahead     = mb_q - search_mb;
  assign room      = ahead < (reach[5] ? 15 : 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room & ~hold_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue write
  // ---------------------------------------------------------------------------

  // Pixels 0 to 7 of a row go to macros 0 and 1, pixels 8 to 15 to 2 and 3
  assign queue_a_en   = {{2{taken & beat_q[0]}}, {2{taken & ~beat_q[0]}}};
  assign queue_a_addr = {mb_q[3:0], beat_q[4:1]};

  // ---------------------------------------------------------------------------
  // Framing check
  // ---------------------------------------------------------------------------

  // tuser is kept per slot and compared when the search knows whether the
  // macroblock starts a frame, because the frame size of a macroblock that
  // arrives early is not known yet.
  logic [15:0] frame_mark_q;
  logic        framing_error;
  logic        frame_mark_clk;

  assign framing_error = taken & ((last_q != last_beat) | (user_q & (beat_q != 5'd0)));

  // The gate opens on the first beat of a macroblock, and the slot decode
  // stays inside
  clock_gate u_frame_mark_clock_gate (
    .clk         (clk),
    .enable      (taken & (beat_q == 5'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_mark_clk)
  );

  always_ff @(posedge frame_mark_clk) begin
    frame_mark_q[mb_q[3:0]] <= user_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_err <= 1'b0;
    end else if (framing_error || (check_valid && frame_mark_q[search_mb[3:0]] != check_frame_start)) begin
      cur_err <= 1'b1;
    end
  end

endmodule
