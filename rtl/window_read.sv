// =============================================================================
// window_read.sv
// Macro read capture, window alignment and row broadcast
// =============================================================================

module window_read
  import leros_ime_pkg::*;
(
  input  logic                            clk,

  input  logic [8*32-1:0]                 window_dout,
  input  logic [4*32-1:0]                 queue_dout,

  input  logic [7:0]                      rotate,
  input  logic [1:0]                      shift,

  output logic [WINDOW_BYTES*PIXEL_W-1:0] window_row,
  output logic [16*PIXEL_W-1:0]           current_row
);

  // ---------------------------------------------------------------------------
  // Capture at the macro pins
  // ---------------------------------------------------------------------------

  logic [31:0] window_capture_q [8];
  logic [31:0] queue_capture_q  [4];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      window_capture_q[m] <= window_dout[m*32 +: 32];
    end
    for (int q = 0; q < 4; q++) begin
      queue_capture_q[q] <= queue_dout[q*32 +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Word rotate and byte shift
  // ---------------------------------------------------------------------------

  // Word i of the window comes from macro (r + i) mod 8, where rotate has bit
  // r set, then the bytes move down by shift to the group's first pixel.
  logic [8*32-1:0]                 rotated;
  logic [WINDOW_BYTES*PIXEL_W-1:0] aligned;

  always_comb begin
    rotated = '0;
    for (int i = 0; i < 8; i++) begin
      for (int m = 0; m < 8; m++) begin
        rotated[i*32 +: 32] |= window_capture_q[m] & {32{rotate[(m - i + 8) % 8]}};
      end
    end
    for (int b = 0; b < WINDOW_BYTES; b++) begin
      case (shift)
        2'd0:    aligned[b*PIXEL_W +: PIXEL_W] = rotated[b*PIXEL_W +: PIXEL_W];
        2'd1:    aligned[b*PIXEL_W +: PIXEL_W] = rotated[(b + 1)*PIXEL_W +: PIXEL_W];
        2'd2:    aligned[b*PIXEL_W +: PIXEL_W] = rotated[(b + 2)*PIXEL_W +: PIXEL_W];
        default: aligned[b*PIXEL_W +: PIXEL_W] = rotated[(b + 3)*PIXEL_W +: PIXEL_W];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast registers
  // ---------------------------------------------------------------------------

  // The window register keeps only the LANES + 15 bytes that the lanes read
  always_ff @(posedge clk) begin
    window_row <= aligned;
    for (int q = 0; q < 4; q++) begin
      current_row[q*32 +: 32] <= queue_capture_q[q];
    end
  end

endmodule
