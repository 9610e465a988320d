// =============================================================================
// ref_ingest.sv
// Reference strip stream into the window band
// =============================================================================

module ref_ingest
  import leros_ime_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [63:0]        ref_tdata,
  input  logic               ref_tvalid,
  output logic               ref_tready,
  input  logic               ref_tlast,
  input  logic               ref_tuser,

  input  logic               hold_next,
  input  logic [STRIP_W-1:0] search_strip,
  input  logic               check_valid,
  input  logic               check_frame_start,

  output logic [7:0]         window_a_en,
  output logic [7:0]         window_a_addr,
  output logic [63:0]        window_a_din,

  output logic [STRIP_W-1:0] strips_written,
  output logic               ref_err
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // The stream inputs reach nothing but these registers. window_a_din is the
  // data's pin register and feeds the macros directly.
  logic valid_q;
  logic last_q;
  logic user_q;
  logic ready_q;
  logic ready_seen_q;
  logic taken;

  always_ff @(posedge clk) begin
    valid_q      <= ref_tvalid;
    last_q       <= ref_tlast;
    user_q       <= ref_tuser;
    window_a_din <= ref_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ready_q;
    end
  end

  assign ref_tready = ready_q;
  assign taken      = valid_q & ready_seen_q;

  // ---------------------------------------------------------------------------
  // Beat and strip count
  // ---------------------------------------------------------------------------

  logic [5:0]         beat_q;
  logic [STRIP_W-1:0] strip_q;
  logic               last_beat;
  logic               strip_clk;

  assign last_beat = beat_q == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (taken) begin
      beat_q <= beat_q + 6'd1;
    end
  end

  // Every gate also opens while the reset is asserted, so that its registers
  // see clock edges in reset. A simulation that starts with the reset already
  // low gives the asynchronous reset no edge, and would otherwise leave them
  // at their start values.
  clock_gate u_strip_count_clock_gate (
    .clk         (clk),
    .enable      (taken & last_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (strip_clk)
  );

  always_ff @(posedge strip_clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_q <= '0;
    end else begin
      strip_q <= strip_q + 1'b1;
    end
  end

  assign strips_written = strip_q;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Strip k is taken only while k <= search_strip + 15. The band holds 16
  // strips, so this keeps the refill off the three strips that the oldest
  // unfinished search reads. Ready is formed a beat ahead, as for the
  // current stream.
  logic [1:0]         in_flight;
  logic [6:0]         reach;
  logic [STRIP_W-1:0] ahead;
  logic               room;

  assign in_flight = 2'(taken) + 2'(ready_q);
  assign reach     = {1'b0, beat_q} + 7'(in_flight);
  assign ahead     = strip_q - search_strip;
  assign room      = ahead < (reach[6] ? 15 : 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room & ~hold_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Band write
  // ---------------------------------------------------------------------------

  // Band x = 16 * (k mod 16) + 8 * half, so a beat lands in macros
  // 4 * k[0] + 2 * half and the next one, at address row * 8 + k[3:1]. Even
  // macros always take pixels 0 to 3 and odd macros pixels 4 to 7.
  logic [2:0] first_macro;

  assign first_macro   = {strip_q[0], beat_q[0], 1'b0};
  assign window_a_en   = taken ? (8'b0000_0011 << first_macro) : 8'b0;
  assign window_a_addr = {beat_q[5:1], strip_q[3:1]};

  // ---------------------------------------------------------------------------
  // Framing check
  // ---------------------------------------------------------------------------

  // tuser is kept per band slot and compared when a search starts: its left
  // strip must carry the frame start exactly when the search starts a frame,
  // and the two strips to the right never.
  logic [15:0] frame_mark_q;
  logic [3:0]  slot_left;
  logic [3:0]  slot_middle;
  logic [3:0]  slot_right;
  logic        framing_error;
  logic        mark_error;
  logic        frame_mark_clk;

  assign slot_left   = search_strip[3:0];
  assign slot_middle = search_strip[3:0] + 4'd1;
  assign slot_right  = search_strip[3:0] + 4'd2;

  assign framing_error = taken & ((last_q != last_beat) | (user_q & (beat_q != 6'd0)));
  assign mark_error    = (frame_mark_q[slot_left] != check_frame_start)
                       | frame_mark_q[slot_middle]
                       | frame_mark_q[slot_right];

  // The gate opens on the first beat of a strip, and the slot decode stays
  // inside
  clock_gate u_frame_mark_clock_gate (
    .clk         (clk),
    .enable      (taken & (beat_q == 6'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_mark_clk)
  );

  always_ff @(posedge frame_mark_clk) begin
    frame_mark_q[strip_q[3:0]] <= user_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_err <= 1'b0;
    end else if (framing_error || (check_valid && mark_error)) begin
      ref_err <= 1'b1;
    end
  end

endmodule
