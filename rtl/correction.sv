// =============================================================================
// correction.sv
// True-predictor recost and partition mode decision
// =============================================================================

module correction (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [575:0] load_raw_sad,
  input  logic [359:0] load_vector,
  input  logic [7:0]   load_mb_x,
  input  logic [7:0]   load_mb_y,
  input  logic [7:0]   load_frame,
  input  logic [7:0]   load_lambda,
  input  logic         load_left_avail,
  input  logic         load_above_avail,
  input  logic         load_above_left_avail,
  input  logic         load_above_right_avail,
  input  logic [40:0]  load_above_left,
  input  logic [40:0]  load_above,
  input  logic [40:0]  load_above_right,

  output logic         fv_wanted,
  input  logic         fv_take,
  input  logic [63:0]  fv_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  output logic         busy
);

  localparam logic signed [9:0] LOWEST  = -10'sd512;
  localparam logic signed [9:0] HIGHEST = 10'sd511;

  // =========================================================================
  // Vector helpers
  // =========================================================================

  function automatic logic [9:0] minimum(input logic signed [9:0] a,
                                         input logic signed [9:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [9:0] maximum(input logic signed [9:0] a,
                                         input logic signed [9:0] b);
    return (a < b) ? b : a;
  endfunction

  function automatic logic [9:0] clamp(input logic signed [9:0] value,
                                       input logic signed [9:0] low,
                                       input logic signed [9:0] high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Side-by-side compares keep the median to one compare and a select.
  function automatic logic [9:0] median(input logic signed [9:0] a,
                                        input logic signed [9:0] b,
                                        input logic signed [9:0] c);
    logic a_below_b;
    logic a_below_c;
    logic b_below_c;
    a_below_b = a < b;
    a_below_c = a < c;
    b_below_c = b < c;
    if (a_below_b ^ a_below_c) begin
      return a;
    end
    if (a_below_b == b_below_c) begin
      return b;
    end
    return c;
  endfunction

  // Integer-pel candidate component to quarter pel
  function automatic logic [9:0] quarter(input logic [4:0] integer_pel);
    return {{3{integer_pel[4]}}, integer_pel, 2'b00};
  endfunction

  function automatic logic [1:0][9:0] quarter_pair(input logic [9:0] vector);
    return {quarter(vector[9:5]), quarter(vector[4:0])};
  endfunction

  // Predictor bound pair for A = an inter vector: the median of A, B and C
  // becomes a clamp of A, and a full range when A is the only ref-0 vector.
  function automatic logic [9:0] pair_low(input logic b_ref0, input logic [9:0] b,
                                          input logic c_ref0, input logic [9:0] c);
    return (b_ref0 | c_ref0) ? minimum(b, c) : LOWEST;
  endfunction

  function automatic logic [9:0] pair_high(input logic b_ref0, input logic [9:0] b,
                                           input logic c_ref0, input logic [9:0] c);
    return (b_ref0 | c_ref0) ? maximum(b, c) : HIGHEST;
  endfunction

  // Predictor when A is intra or unavailable
  function automatic logic [9:0] pair_fixed(input logic b_ref0, input logic [9:0] b,
                                            input logic c_ref0, input logic [9:0] c);
    if (b_ref0 & ~c_ref0) begin
      return b;
    end
    if (c_ref0 & ~b_ref0) begin
      return c;
    end
    return median(10'd0, b, c);
  endfunction

  // =========================================================================
  // Control
  // =========================================================================

  typedef enum logic [2:0] {
    IDLE,
    PREP,
    WAIT,
    RUN,
    DONE
  } state_t;

  state_t      state;
  logic [13:1] step;
  logic        left_avail;
  logic        load_accept;
  logic        start;
  logic        finish;

  assign load_accept = load_valid & load_ready;
  assign start       = (state == WAIT) & (fv_take | ~left_avail);
  assign finish      = step[13];

  // Work gates
  // The gates open on the hand-over request, not on the final vectors, which
  // are accepted only once the state waits for them. They close when the
  // state is back in idle, and every register behind them has settled by then.
  logic clock_enable;
  logic control_clk;
  logic bounds_clk;
  logic recost_clk;

  assign clock_enable = load_valid | (state != IDLE);

  // Every gate also opens while the reset is asserted, so that its registers
  // see clock edges in reset. A simulation that starts with the reset already
  // low gives the asynchronous reset no edge, and would otherwise leave them
  // at their start values.
  clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_bounds_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  clock_gate u_recost_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (recost_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (load_accept) state <= PREP;
        PREP:    state <= WAIT;
        WAIT:    if (start) state <= RUN;
        RUN:     if (finish) state <= DONE;
        DONE:    if (res_ready) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // One-hot run step
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[12:1], start};
    end
  end

  // Final-vector request
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fv_wanted <= 1'b0;
    end else begin
      fv_wanted <= ((state == PREP) & left_avail) | (fv_wanted & ~fv_take);
    end
  end

  // Handshake flags
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      busy      <= 1'b0;
    end else begin
      res_valid <= finish | (res_valid & ~res_ready);
      busy      <= (state == IDLE) ? load_accept : ~((state == DONE) & res_ready);
    end
  end

  // load_ready stays on the free-running clock, because it must rise in the
  // first cycle after reset while the gates are still closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= ((state == IDLE) & ~load_accept) | ((state == DONE) & res_ready);
    end
  end

  // =========================================================================
  // Load registers
  // =========================================================================

  logic [8:0][3:0][15:0] raw_sad;
  logic [8:0][3:0][9:0]  candidate;
  logic [7:0]            mb_x;
  logic [7:0]            mb_y;
  logic [7:0]            mb_frame;
  logic [7:0]            lambda;
  logic                  above_avail;
  logic                  above_left_avail;
  logic                  above_right_avail;
  logic [1:0][9:0]       above_left_br;
  logic [1:0][9:0]       above_bl;
  logic [1:0][9:0]       above_br;
  logic [1:0][9:0]       above_right_bl;
  logic                  above_left_intra;
  logic                  above_intra;
  logic                  above_right_intra;

  // Load gates
  logic context_clk;

  clock_gate u_context_clock_gate (
    .clk         (clk),
    .enable      (load_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_avail <= 1'b0;
    end else begin
      left_avail <= load_left_avail;
    end
  end

  always_ff @(posedge context_clk) begin
    mb_x              <= load_mb_x;
    mb_y              <= load_mb_y;
    mb_frame          <= load_frame;
    lambda            <= load_lambda;
    above_avail       <= load_above_avail;
    above_left_avail  <= load_above_left_avail;
    above_right_avail <= load_above_right_avail;
    above_left_br     <= load_above_left[39:20];
    above_left_intra  <= load_above_left[40];
    above_bl          <= load_above[19:0];
    above_br          <= load_above[39:20];
    above_intra       <= load_above[40];
    above_right_bl    <= load_above_right[19:0];
    above_right_intra <= load_above_right[40];
  end

  // Candidates in three gated groups of three partitions
  for (genvar g = 0; g < 3; g++) begin : g_candidates
    logic                  candidates_clk;
    logic [2:0][3:0][15:0] group_raw_sad;
    logic [2:0][3:0][9:0]  group_vector;

    clock_gate u_candidates_clock_gate (
      .clk         (clk),
      .enable      (load_accept | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (candidates_clk)
    );

    always_ff @(posedge candidates_clk) begin
      group_raw_sad <= load_raw_sad[192*g +: 192];
      group_vector  <= load_vector[120*g +: 120];
    end

    assign raw_sad[3*g +: 3]   = group_raw_sad;
    assign candidate[3*g +: 3] = group_vector;
  end

  // =========================================================================
  // Predictor bounds
  // =========================================================================

  // Neighbours as the median rule sees them
  logic            above_left_ref0;
  logic            above_ref0;
  logic            above_right_ref0;
  logic [1:0][9:0] above_left_seen;
  logic [1:0][9:0] above_bl_seen;
  logic [1:0][9:0] above_br_seen;
  logic [1:0][9:0] above_right_seen;

  assign above_left_ref0  = above_left_avail & ~above_left_intra;
  assign above_ref0       = above_avail & ~above_intra;
  assign above_right_ref0 = above_right_avail & ~above_right_intra;
  assign above_left_seen  = above_left_ref0 ? above_left_br : '0;
  assign above_bl_seen    = above_ref0 ? above_bl : '0;
  assign above_br_seen    = above_ref0 ? above_br : '0;
  assign above_right_seen = above_right_ref0 ? above_right_bl : '0;

  // C after the substitution by D
  logic            outer_c_ref0;
  logic            right_c_ref0;
  logic [1:0][9:0] outer_c;
  logic [1:0][9:0] right_c;

  assign outer_c_ref0 = above_right_avail ? above_right_ref0 : above_left_ref0;
  assign outer_c      = above_right_avail ? above_right_seen : above_left_seen;
  assign right_c_ref0 = above_right_avail ? above_right_ref0 : above_ref0;
  assign right_c      = above_right_avail ? above_right_seen : above_bl_seen;

  // Arrival bounds for the 16x16 partition and block 0. The upper 16x8 half
  // differs from 16x16 only by its directional rule, and the left 8x16 half
  // takes A itself unless A is intra, so neither needs bounds of its own.
  logic [1:0][9:0]      whole_low;
  logic [1:0][9:0]      whole_high;
  logic [1:0][9:0]      whole_fixed;
  logic [1:0][9:0]      block0_low;
  logic [1:0][9:0]      block0_high;
  logic [1:0][9:0]      block0_fixed;
  logic [1:0][1:0][9:0] inner_low;
  logic [1:0][1:0][9:0] inner_high;

  always_ff @(posedge bounds_clk) begin
    for (int k = 0; k < 2; k++) begin
      whole_low[k]    <= pair_low(above_ref0, above_bl_seen[k], outer_c_ref0, outer_c[k]);
      whole_high[k]   <= pair_high(above_ref0, above_bl_seen[k], outer_c_ref0, outer_c[k]);
      whole_fixed[k]  <= pair_fixed(above_ref0, above_bl_seen[k], outer_c_ref0, outer_c[k]);

      block0_low[k]   <= pair_low(above_ref0, above_bl_seen[k], above_ref0, above_br_seen[k]);
      block0_high[k]  <= pair_high(above_ref0, above_bl_seen[k], above_ref0, above_br_seen[k]);
      block0_fixed[k] <= pair_fixed(above_ref0, above_bl_seen[k], above_ref0, above_br_seen[k]);

      if (right_c_ref0) begin
        inner_low[0][k]  <= right_c[k];
        inner_high[0][k] <= right_c[k];
      end else begin
        inner_low[0][k]  <= pair_low(above_ref0, above_br_seen[k], 1'b0, '0);
        inner_high[0][k] <= pair_high(above_ref0, above_br_seen[k], 1'b0, '0);
      end

      inner_low[1][k]  <= pair_low(above_ref0, above_br_seen[k], right_c_ref0, right_c[k]);
      inner_high[1][k] <= pair_high(above_ref0, above_br_seen[k], right_c_ref0, right_c[k]);
    end
  end

  // =========================================================================
  // Arrival registers
  // =========================================================================

  // The final vectors are registered as they arrive, and the clamps to the
  // bounds are formed from these registers in the issue stage. The captures
  // run in every waiting cycle, so fv_take stays off the data path. These
  // registers sit at the east pins and stay on the free-running clock with
  // their multiplexer, to keep the input budget free of gate insertion delay.
  logic [1:0][9:0] arrival_tr;
  logic [1:0][9:0] arrival_br;
  logic            arrival_intra;
  logic            use_fixed;
  logic            left_inter;

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      arrival_tr    <= fv_data[19:0];
      arrival_br    <= fv_data[39:20];
      arrival_intra <= fv_data[60];
    end
  end

  assign use_fixed  = ~left_avail | arrival_intra;
  assign left_inter = left_avail & ~arrival_intra;

  // =========================================================================
  // Issue
  // =========================================================================

  // Issue order, 8x8 chain first
  logic [8:0] issue;
  logic [8:0] stage2_tag;
  logic [8:0] stage3_tag;
  logic [8:0] settled_tag;

  assign issue[5] = step[1];
  assign issue[1] = step[2];
  assign issue[3] = step[3];
  assign issue[6] = step[4];
  assign issue[2] = step[5];
  assign issue[4] = step[6];
  assign issue[7] = step[7];
  assign issue[0] = step[8];
  assign issue[8] = step[10];

  // Partition tags
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_tag  <= '0;
      stage3_tag  <= '0;
      settled_tag <= '0;
    end else begin
      stage2_tag  <= issue;
      stage3_tag  <= stage2_tag;
      settled_tag <= stage3_tag;
    end
  end

  // =========================================================================
  // Stage 1: predictor and difference
  // =========================================================================

  logic [8:0][9:0] chosen_vector;
  logic [1:0][9:0] upper_choice;
  logic [1:0][9:0] left_choice;
  logic [1:0][9:0] block0_choice;
  logic [1:0][9:0] block1_choice;
  logic [1:0][9:0] block2_choice;

  assign upper_choice  = quarter_pair(chosen_vector[1]);
  assign left_choice   = quarter_pair(chosen_vector[3]);
  assign block0_choice = quarter_pair(chosen_vector[5]);
  assign block1_choice = quarter_pair(chosen_vector[6]);
  assign block2_choice = quarter_pair(chosen_vector[7]);

  logic [8:0][1:0][9:0] partition_pred;
  logic [1:0][9:0]      chain_first;
  logic [1:0][9:0]      issue_pred;
  logic [3:0][9:0]      issue_candidate;
  logic [1:0][9:0]      whole_pred;
  logic [1:0][9:0]      left_half_pred;
  logic [1:0][9:0]      block0_pred;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      whole_pred[k]     = use_fixed ? whole_fixed[k] : clamp(arrival_tr[k], whole_low[k], whole_high[k]);
      left_half_pred[k] = use_fixed ? block0_fixed[k] : arrival_tr[k];
      block0_pred[k]    = use_fixed ? block0_fixed[k] : clamp(arrival_tr[k], block0_low[k], block0_high[k]);

      partition_pred[0][k] = whole_pred[k];
      partition_pred[1][k] = above_ref0 ? above_bl[k] : whole_pred[k];
      partition_pred[2][k] = left_inter ? arrival_br[k] : upper_choice[k];
      partition_pred[3][k] = left_half_pred[k];
      partition_pred[4][k] = clamp(left_choice[k], inner_low[0][k], inner_high[0][k]);
      partition_pred[5][k] = block0_pred[k];
      partition_pred[6][k] = clamp(block0_choice[k], inner_low[1][k], inner_high[1][k]);

      // Blocks 2 and 3 share one median
      if (issue[7]) begin
        chain_first[k] = left_inter ? arrival_br[k] : '0;
      end else begin
        chain_first[k] = block2_choice[k];
      end
      partition_pred[7][k] = median(chain_first[k], block0_choice[k], block1_choice[k]);
      partition_pred[8][k] = partition_pred[7][k];
    end

    // Partition select
    issue_pred      = '0;
    issue_candidate = '0;
    for (int p = 0; p < 9; p++) begin
      issue_pred      = issue_pred | ({20{issue[p]}} & partition_pred[p]);
      issue_candidate = issue_candidate | ({40{issue[p]}} & candidate[p]);
    end
  end

  logic [3:0][1:0][10:0] stage1_difference;

  always_ff @(posedge recost_clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 2; k++) begin
        stage1_difference[r][k] <= 11'(signed'(quarter(issue_candidate[r][5*k +: 5])))
                                 - 11'(signed'(issue_pred[k]));
      end
    end
  end

  // =========================================================================
  // Stage 2: code length and lambda
  // =========================================================================

  logic [3:0][1:0][4:0] code_length;
  logic [3:0][5:0]      length_sum;
  logic [3:0][13:0]     vector_cost;
  logic [3:0][15:0]     stage2_sad;
  logic [3:0][15:0]     stage3_sad;

  for (genvar r = 0; r < 4; r++) begin : g_rank
    for (genvar k = 0; k < 2; k++) begin : g_component
      se_length u_se_length (
        .value  (stage1_difference[r][k]),
        .length (code_length[r][k])
      );
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      length_sum[r] = 6'(code_length[r][0]) + 6'(code_length[r][1]);
    end
  end

  always_ff @(posedge recost_clk) begin
    for (int r = 0; r < 4; r++) begin
      vector_cost[r] <= 14'(lambda) * 14'(length_sum[r]);
    end
  end

  // The raw SAD is selected a stage early, so that the wide tag select stays
  // out of the stage 3 loop path.
  always_comb begin
    stage2_sad = '0;
    for (int p = 0; p < 9; p++) begin
      stage2_sad = stage2_sad | ({64{stage2_tag[p]}} & raw_sad[p]);
    end
  end

  always_ff @(posedge recost_clk) begin
    stage3_sad <= stage2_sad;
  end

  // =========================================================================
  // Stage 3: corrected cost and choice
  // =========================================================================

  logic [3:0][9:0]  stage3_candidate;
  logic [3:0][16:0] corrected_cost;
  logic [3:0]       winner;
  logic [9:0]       winner_vector;
  logic [16:0]      winner_cost;

  always_comb begin
    stage3_candidate = '0;
    for (int p = 0; p < 9; p++) begin
      stage3_candidate = stage3_candidate | ({40{stage3_tag[p]}} & candidate[p]);
    end
    for (int r = 0; r < 4; r++) begin
      corrected_cost[r] = 17'(stage3_sad[r]) + 17'(vector_cost[r]);
    end
  end

  // Ties go to the lower rank
  logic beats01;
  logic beats02;
  logic beats03;
  logic beats12;
  logic beats13;
  logic beats23;

  assign beats01 = corrected_cost[0] <= corrected_cost[1];
  assign beats02 = corrected_cost[0] <= corrected_cost[2];
  assign beats03 = corrected_cost[0] <= corrected_cost[3];
  assign beats12 = corrected_cost[1] <= corrected_cost[2];
  assign beats13 = corrected_cost[1] <= corrected_cost[3];
  assign beats23 = corrected_cost[2] <= corrected_cost[3];

  assign winner[0] = beats01 & beats02 & beats03;
  assign winner[1] = ~beats01 & beats12 & beats13;
  assign winner[2] = ~beats02 & ~beats12 & beats23;
  assign winner[3] = ~beats03 & ~beats13 & ~beats23;

  // Winner select
  always_comb begin
    winner_vector = '0;
    winner_cost   = '0;
    for (int r = 0; r < 4; r++) begin
      winner_vector = winner_vector | ({10{winner[r]}} & stage3_candidate[r]);
      winner_cost   = winner_cost | ({17{winner[r]}} & corrected_cost[r]);
    end
  end

  // Chosen vector of each partition, written in its stage 3 cycle
  for (genvar p = 0; p < 9; p++) begin : g_chosen
    logic       chosen_clk;
    logic [9:0] vector;

    clock_gate u_chosen_clock_gate (
      .clk         (clk),
      .enable      (stage3_tag[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (chosen_clk)
    );

    always_ff @(posedge chosen_clk) begin
      vector <= winner_vector;
    end

    assign chosen_vector[p] = vector;
  end

  logic [16:0] settled_cost;

  always_ff @(posedge control_clk) begin
    settled_cost <= winner_cost;
  end

  // =========================================================================
  // Mode decision
  // =========================================================================

  // Mode costs, one partition per step
  logic [3:0][17:0] mode_cost;
  logic [3:0]       mode_settled;
  logic             mode_start;
  logic [17:0]      mode_base;
  logic [17:0]      mode_next;

  assign mode_settled[0] = settled_tag[0];
  assign mode_settled[1] = settled_tag[1] | settled_tag[2];
  assign mode_settled[2] = settled_tag[3] | settled_tag[4];
  assign mode_settled[3] = settled_tag[5] | settled_tag[6] | settled_tag[7] | settled_tag[8];
  assign mode_start      = settled_tag[0] | settled_tag[1] | settled_tag[3] | settled_tag[5];

  always_comb begin
    mode_base = '0;
    for (int m = 0; m < 4; m++) begin
      mode_base = mode_base | ({18{mode_settled[m] & ~mode_start}} & mode_cost[m]);
    end
    mode_next = mode_base + 18'(settled_cost);
  end

  for (genvar m = 0; m < 4; m++) begin : g_mode
    logic        mode_clk;
    logic [17:0] cost;

    clock_gate u_mode_clock_gate (
      .clk         (clk),
      .enable      (mode_settled[m] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (mode_clk)
    );

    always_ff @(posedge mode_clk) begin
      cost <= mode_next;
    end

    assign mode_cost[m] = cost;
  end

  // Best of modes 0 to 2
  logic [1:0]  best_mode;
  logic [17:0] best_cost;

  always_ff @(posedge control_clk) begin
    if (mode_cost[0] <= mode_cost[1] && mode_cost[0] <= mode_cost[2]) begin
      best_mode <= 2'd0;
      best_cost <= mode_cost[0];
    end else if (mode_cost[1] <= mode_cost[2]) begin
      best_mode <= 2'd1;
      best_cost <= mode_cost[1];
    end else begin
      best_mode <= 2'd2;
      best_cost <= mode_cost[2];
    end
  end

  // =========================================================================
  // Result
  // =========================================================================

  // Block 3 settles in the last step, so its mode cost is taken from the
  // adder rather than from the register.
  logic [1:0]      final_mode;
  logic [3:0][9:0] final_vector;
  logic [1:0]      result_mode;
  logic [3:0][9:0] result_vector;
  logic [17:0]     result_cost;

  assign final_mode = (mode_next < best_cost) ? 2'd3 : best_mode;

  always_comb begin
    case (final_mode)
      2'd0:    final_vector = {chosen_vector[0], chosen_vector[0], chosen_vector[0], chosen_vector[0]};
      2'd1:    final_vector = {chosen_vector[2], chosen_vector[2], chosen_vector[1], chosen_vector[1]};
      2'd2:    final_vector = {chosen_vector[4], chosen_vector[3], chosen_vector[4], chosen_vector[3]};
      default: final_vector = {chosen_vector[8], chosen_vector[7], chosen_vector[6], chosen_vector[5]};
    endcase
  end

  // Result register
  logic result_clk;

  clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (finish | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_mode   <= final_mode;
    result_vector <= final_vector;
    result_cost   <= (final_mode == 2'd3) ? mode_next : best_cost;
  end

  // Result word
  always_comb begin
    res_data        = '0;
    res_data[1:0]   = result_mode;
    for (int b = 0; b < 4; b++) begin
      res_data[2 + 20*b +: 10]  = quarter(result_vector[b][4:0]);
      res_data[12 + 20*b +: 10] = quarter(result_vector[b][9:5]);
    end
    res_data[99:82]   = result_cost;
    res_data[107:100] = mb_x;
    res_data[115:108] = mb_y;
    res_data[123:116] = mb_frame;
  end

endmodule
