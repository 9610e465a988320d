// =============================================================================
// sad_lane.sv
// One candidate's SAD tree, 8x8 sums and partition sums
// =============================================================================

module sad_lane
  import leros_ime_pkg::*;
(
  input  logic                          clk,
  input  logic                          lane_clk,
  input  logic                          engine_clock_enable,
  input  logic                          scan_en,

  input  logic [16*PIXEL_W-1:0]         window_row,
  input  logic [16*PIXEL_W-1:0]         current_row,

  input  logic                          block_first,
  input  logic                          block_lower,
  input  logic                          combine,
  input  logic                          combine_whole,

  output logic [PARTS*SAD_W-1:0]        raw_sad
);

  // ---------------------------------------------------------------------------
  // Absolute differences
  // ---------------------------------------------------------------------------

  logic [PIXEL_W-1:0] difference_q [16];

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < 16; i++) begin
      logic [PIXEL_W-1:0] reference;
      logic [PIXEL_W-1:0] pixel;
      reference = window_row[i*PIXEL_W +: PIXEL_W];
      pixel     = current_row[i*PIXEL_W +: PIXEL_W];
      difference_q[i] <= (reference > pixel) ? reference - pixel : pixel - reference;
    end
  end

  // ---------------------------------------------------------------------------
  // Half-row sums
  // ---------------------------------------------------------------------------

  logic [HALF_ROW_W-1:0] left_half_q;
  logic [HALF_ROW_W-1:0] right_half_q;

  always_ff @(posedge lane_clk) begin
    logic [HALF_ROW_W-1:0] left_sum;
    logic [HALF_ROW_W-1:0] right_sum;
    left_sum  = '0;
    right_sum = '0;
    for (int i = 0; i < 8; i++) begin
      left_sum  = left_sum + HALF_ROW_W'(difference_q[i]);
      right_sum = right_sum + HALF_ROW_W'(difference_q[i + 8]);
    end
    left_half_q  <= left_sum;
    right_half_q <= right_sum;
  end

  // ---------------------------------------------------------------------------
  // 8x8 accumulators
  // ---------------------------------------------------------------------------

  // Rows 0 to 7 build blocks 0 and 1, rows 8 to 15 blocks 2 and 3. The two
  // pairs sit behind separate gates, so they are separate arrays. Each gate
  // takes the free-running clock with the engine enable folded in, so that
  // no register is two gates deep.
  logic [BLOCK_W-1:0] upper_block_q [2];
  logic [BLOCK_W-1:0] lower_block_q [2];
  logic [BLOCK_W-1:0] block_q       [4];
  logic               upper_block_clk;
  logic               lower_block_clk;

  clock_gate u_upper_block_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable & ~block_lower),
    .test_enable (scan_en),
    .gated_clk   (upper_block_clk)
  );

  clock_gate u_lower_block_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable & block_lower),
    .test_enable (scan_en),
    .gated_clk   (lower_block_clk)
  );

  always_ff @(posedge upper_block_clk) begin
    upper_block_q[0] <= (block_first ? '0 : upper_block_q[0]) + BLOCK_W'(left_half_q);
    upper_block_q[1] <= (block_first ? '0 : upper_block_q[1]) + BLOCK_W'(right_half_q);
  end

  always_ff @(posedge lower_block_clk) begin
    lower_block_q[0] <= (block_first ? '0 : lower_block_q[0]) + BLOCK_W'(left_half_q);
    lower_block_q[1] <= (block_first ? '0 : lower_block_q[1]) + BLOCK_W'(right_half_q);
  end

  assign block_q[0] = upper_block_q[0];
  assign block_q[1] = upper_block_q[1];
  assign block_q[2] = lower_block_q[0];
  assign block_q[3] = lower_block_q[1];

  // ---------------------------------------------------------------------------
  // Partition combine
  // ---------------------------------------------------------------------------

  // Held for the whole next group, while the tracker takes one lane a cycle
  logic [SAD_W-1:0]     whole_q;
  logic [HALF_MB_W-1:0] upper_q;
  logic [HALF_MB_W-1:0] lower_q;
  logic [HALF_MB_W-1:0] left_q;
  logic [HALF_MB_W-1:0] right_q;
  logic [BLOCK_W-1:0]   block_sad_q [4];
  logic                 combine_clk;
  logic                 whole_clk;

  clock_gate u_combine_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable & combine),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  clock_gate u_whole_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable & combine_whole),
    .test_enable (scan_en),
    .gated_clk   (whole_clk)
  );

  always_ff @(posedge whole_clk) begin
    whole_q <= SAD_W'(upper_q) + SAD_W'(lower_q);
  end

  always_ff @(posedge combine_clk) begin
    upper_q <= HALF_MB_W'(block_q[0]) + HALF_MB_W'(block_q[1]);
    lower_q <= HALF_MB_W'(block_q[2]) + HALF_MB_W'(block_q[3]);
    left_q  <= HALF_MB_W'(block_q[0]) + HALF_MB_W'(block_q[2]);
    right_q <= HALF_MB_W'(block_q[1]) + HALF_MB_W'(block_q[3]);
    for (int b = 0; b < 4; b++) begin
      block_sad_q[b] <= block_q[b];
    end
  end

  // Partition order 16x16, 16x8 upper and lower, 8x16 left and right, 8x8
  always_comb begin
    raw_sad[0*SAD_W +: SAD_W] = whole_q;
    raw_sad[1*SAD_W +: SAD_W] = SAD_W'(upper_q);
    raw_sad[2*SAD_W +: SAD_W] = SAD_W'(lower_q);
    raw_sad[3*SAD_W +: SAD_W] = SAD_W'(left_q);
    raw_sad[4*SAD_W +: SAD_W] = SAD_W'(right_q);
    for (int b = 0; b < 4; b++) begin
      raw_sad[(5 + b)*SAD_W +: SAD_W] = SAD_W'(block_sad_q[b]);
    end
  end

endmodule
