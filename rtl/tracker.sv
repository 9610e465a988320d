// =============================================================================
// tracker.sv
// Best four candidates of each partition
// =============================================================================

module tracker
  import leros_ime_pkg::*;
(
  input  logic                              clk,
  input  logic                              engine_clk,
  input  logic                              engine_clock_enable,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [LANES*PARTS*SAD_W-1:0]      lane_raw_sad,
  input  logic [COST_W-1:0]                 lane_cost,

  input  logic                              select_valid,
  input  logic [LANES-1:0]                  select_lane,
  input  logic                              select_first,
  input  logic signed [LANE_DX_W-1:0]       select_dx,
  input  logic signed [DY_W-1:0]            select_dy,

  output logic [PARTS*RANKS*SAD_W-1:0]      entry_raw_sad,
  output logic [PARTS*RANKS*PEL_PAIR_W-1:0] entry_vector
);

  localparam logic [COSTED_W-1:0] EMPTY = '1;

  // ---------------------------------------------------------------------------
  // Candidate
  // ---------------------------------------------------------------------------

  // The lane select is one-hot, and lane_cost carries the selected lane's
  // vector cost in the same cycle. Masked lanes arrive with select_valid low
  // and are never inserted.
  logic                        taken_valid_q;
  logic                        taken_first_q;
  logic signed [LANE_DX_W-1:0] taken_dx_q;
  logic signed [DY_W-1:0]      taken_dy_q;
  logic [COST_W-1:0]           taken_cost_q;
  logic [SAD_W-1:0]            taken_raw_q [PARTS];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid_q <= 1'b0;
    end else begin
      taken_valid_q <= select_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    taken_first_q <= select_first;
    taken_dx_q    <= select_dx;
    taken_dy_q    <= select_dy;
    taken_cost_q  <= lane_cost;
    for (int p = 0; p < PARTS; p++) begin
      logic [SAD_W-1:0] raw;
      raw = '0;
      for (int j = 0; j < LANES; j++) begin
        if (select_lane[j]) begin
          raw = raw | lane_raw_sad[(j*PARTS + p)*SAD_W +: SAD_W];
        end
      end
      taken_raw_q[p] <= raw;
    end
  end

  // Vector cost, one adder per partition for all lanes
  logic                        candidate_valid_q;
  logic                        candidate_first_q;
  logic signed [LANE_DX_W-1:0] candidate_dx_q;
  logic signed [DY_W-1:0]      candidate_dy_q;
  logic [COSTED_W-1:0]         candidate_costed_q [PARTS];
  logic [SAD_W-1:0]            candidate_raw_q    [PARTS];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= taken_valid_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    candidate_first_q <= taken_first_q;
    candidate_dx_q    <= taken_dx_q;
    candidate_dy_q    <= taken_dy_q;
    for (int p = 0; p < PARTS; p++) begin
      candidate_costed_q[p] <= COSTED_W'(taken_raw_q[p]) + COSTED_W'(taken_cost_q);
      candidate_raw_q[p]    <= taken_raw_q[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Sorted insert
  // ---------------------------------------------------------------------------

  logic [COSTED_W-1:0]   costed [PARTS][RANKS];
  logic [SAD_W-1:0]      raw    [PARTS][RANKS];
  logic [PEL_PAIR_W-1:0] vector [PARTS][RANKS];
  logic                  beaten [PARTS][RANKS];
  logic [PEL_PAIR_W-1:0] candidate_vector;

  assign candidate_vector = {DY_W'(candidate_dy_q), DX_W'(candidate_dx_q)};

  // The first candidate of a search finds every entry empty. An entry moves
  // down when the candidate is strictly cheaper, so an equal cost keeps the
  // earlier candidate.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < RANKS; k++) begin
        beaten[p][k] = candidate_first_q | (costed[p][k] > candidate_costed_q[p]);
      end
    end
  end

  // One gate per rank of each partition, open when an insertion reaches it.
  // The gates take the free-running clock, so the engine enable is part of
  // each enable: a frozen pipeline can hold a valid candidate, which must
  // not be inserted again.
  for (genvar p = 0; p < PARTS; p++) begin : g_partition
    for (genvar k = 0; k < RANKS; k++) begin : g_rank
      logic                  rank_clk;
      logic [COSTED_W-1:0]   costed_q;
      logic [SAD_W-1:0]      raw_q;
      logic [PEL_PAIR_W-1:0] vector_q;

      // Every gate also opens while the reset is asserted, so that its registers
      // see clock edges in reset. A simulation that starts with the reset already
      // low gives the asynchronous reset no edge, and would otherwise leave them
      // at their start values.
      clock_gate u_rank_clock_gate (
        .clk         (clk),
        .enable      (engine_clock_enable & candidate_valid_q & beaten[p][k] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rank_clk)
      );

      if (k == 0) begin : g_best
        always_ff @(posedge rank_clk) begin
          costed_q <= candidate_costed_q[p];
          raw_q    <= candidate_raw_q[p];
          vector_q <= candidate_vector;
        end
      end else begin : g_lower
        always_ff @(posedge rank_clk) begin
          if (beaten[p][k-1]) begin
            costed_q <= candidate_first_q ? EMPTY : costed[p][k-1];
            raw_q    <= raw[p][k-1];
            vector_q <= vector[p][k-1];
          end else begin
            costed_q <= candidate_costed_q[p];
            raw_q    <= candidate_raw_q[p];
            vector_q <= candidate_vector;
          end
        end
      end

      assign costed[p][k] = costed_q;
      assign raw[p][k]    = raw_q;
      assign vector[p][k] = vector_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < RANKS; k++) begin
        entry_raw_sad[(p*RANKS + k)*SAD_W +: SAD_W]           = raw[p][k];
        entry_vector[(p*RANKS + k)*PEL_PAIR_W +: PEL_PAIR_W] = vector[p][k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge engine_clk) begin
    if (candidate_valid_q) begin
      inserted_dx_in_window : assert (candidate_dx_q >= LANE_DX_W'(DX_MIN) && candidate_dx_q <= LANE_DX_W'(DX_MAX))
        else $error("%m: candidate dx %0d outside -16..15 reached the tracker", candidate_dx_q);
    end
  end
`endif

endmodule
