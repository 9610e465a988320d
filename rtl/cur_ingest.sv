// =============================================================================
// cur_ingest.sv
// Current macroblock stream into the queue macros
// =============================================================================

module cur_ingest
  import leros_ime_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [63:0]           cur_tdata,
  input  logic                  cur_tvalid,
  output logic                  cur_tready,
  input  logic                  cur_tlast,
  input  logic                  cur_tuser,

  input  logic                  hold_core,
  input  logic [MB_COUNT_W-1:0] search_mb,
  input  logic                  check_valid,
  input  logic                  check_frame_start,

  output logic [3:0]            queue_a_en,
  output logic [7:0]            queue_a_addr,
  output logic [63:0]           queue_a_din,

  output logic [MB_COUNT_W-1:0] mb_written,
  output logic                  cur_err
);

  logic [4:0]            beat_q;
  logic [MB_COUNT_W-1:0] mb_q;
  logic                  mb_done_q;
  logic [3:0]            slot;
  logic                  ready_q;
  logic                  accept;
  logic                  last_beat;

  assign cur_tready = ready_q & ~hold_core;
  assign accept     = cur_tvalid & cur_tready;
  assign last_beat  = beat_q == 5'd31;

  // ---------------------------------------------------------------------------
  // Beat and macroblock count
  // ---------------------------------------------------------------------------

  // The macroblock count moves a cycle after the last beat, so that the
  // late cur_tvalid only reaches a flag. The queue slot adds the flag back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q    <= '0;
      mb_q      <= '0;
      mb_done_q <= 1'b0;
    end else begin
      if (accept) begin
        beat_q <= beat_q + 5'd1;
      end
      mb_done_q <= accept & last_beat;
      if (mb_done_q) begin
        mb_q <= mb_q + 1'b1;
      end
    end
  end

  assign slot       = mb_q[3:0] + 4'(mb_done_q);
  assign mb_written = mb_q;

  // Macroblock n is taken only while n <= search_mb + 15, so the slot that
  // the search reads is never written. Both outcomes of the current beat are
  // formed ahead, so that cur_tvalid only selects between them.
  logic [MB_COUNT_W-1:0] ahead;
  logic                  room_now;
  logic                  room_after;

  assign ahead      = mb_q - search_mb;
  assign room_now   = ahead < (mb_done_q ? 15 : 16);
  assign room_after = ahead < 15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (accept && last_beat) begin
      ready_q <= room_after;
    end else begin
      ready_q <= room_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue write
  // ---------------------------------------------------------------------------

  // Pixels 0 to 7 of a row go to macros 0 and 1, pixels 8 to 15 to 2 and 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_a_en <= '0;
    end else begin
      queue_a_en <= {{2{accept & beat_q[0]}}, {2{accept & ~beat_q[0]}}};
    end
  end

  always_ff @(posedge clk) begin
    queue_a_addr <= {slot, beat_q[4:1]};
    queue_a_din  <= cur_tdata;
  end

  // ---------------------------------------------------------------------------
  // Framing check
  // ---------------------------------------------------------------------------

  // tuser is kept per slot and compared when the search knows whether the
  // macroblock starts a frame, because the frame size of a macroblock that
  // arrives early is not known yet.
  logic [15:0] frame_mark_q;
  logic        framing_error;

  assign framing_error = accept & ((cur_tlast != last_beat) | (cur_tuser & (beat_q != 5'd0)));

  always_ff @(posedge clk) begin
    if (accept && beat_q == 5'd0) begin
      frame_mark_q[slot] <= cur_tuser;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_err <= 1'b0;
    end else if (framing_error || (check_valid && frame_mark_q[search_mb[3:0]] != check_frame_start)) begin
      cur_err <= 1'b1;
    end
  end

endmodule
