// =============================================================================
// tracker_gate_tb.sv
// Unit testbench of the tracker's rank clock gates
// =============================================================================

`timescale 1ns / 1ps

// The testbench drives its inputs with nonblocking assignments, as a
// register would
/* verilator lint_off INITIALDLY */

module tracker_gate_tb;

  import leros_ime_pkg::*;

  localparam real CLK_HALF = 3.3335;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic engine_enable;

  int errors;
  int checks;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic                              engine_clk;
  logic [LANES*PARTS*SAD_W-1:0]      lane_raw_sad;
  logic [COST_W-1:0]                 lane_cost;
  logic                              select_valid;
  logic [LANES-1:0]                  select_lane;
  logic                              select_first;
  logic signed [LANE_DX_W-1:0]       select_dx;
  logic signed [DY_W-1:0]            select_dy;
  logic [PARTS*RANKS*SAD_W-1:0]      entry_raw_sad;
  logic [PARTS*RANKS*PEL_PAIR_W-1:0] entry_vector;

  // Engine gate as at the top level
  clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  tracker u_dut (
    .clk                 (clk),
    .engine_clk          (engine_clk),
    .engine_clock_enable (engine_enable),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lane_raw_sad        (lane_raw_sad),
    .lane_cost           (lane_cost),
    .select_valid        (select_valid),
    .select_lane         (select_lane),
    .select_first        (select_first),
    .select_dx           (select_dx),
    .select_dy           (select_dy),
    .entry_raw_sad       (entry_raw_sad),
    .entry_vector        (entry_vector)
  );

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  localparam logic [COSTED_W-1:0] EMPTY = '1;

  // Stage registers as in the tracker, then the sorted storage
  logic                        taken_valid;
  logic                        taken_first;
  logic signed [LANE_DX_W-1:0] taken_dx;
  logic signed [DY_W-1:0]      taken_dy;
  logic [COST_W-1:0]           taken_cost;
  logic [SAD_W-1:0]            taken_raw [PARTS];
  logic                        candidate_valid;
  logic                        candidate_first;
  logic [PEL_PAIR_W-1:0]       candidate_vector;
  logic [COSTED_W-1:0]         candidate_costed [PARTS];
  logic [SAD_W-1:0]            candidate_raw [PARTS];
  logic [COSTED_W-1:0]         model_costed [PARTS][RANKS];
  logic [SAD_W-1:0]            model_raw [PARTS][RANKS];
  logic [PEL_PAIR_W-1:0]       model_vector [PARTS][RANKS];

  // Edges each rank gate must pass, and model state switches. In reset every
  // rank gate passes every edge.
  logic rank_wanted [PARTS][RANKS];
  logic reset_edge;
  int   reset_checks [PARTS][RANKS];
  logic compare_on;
  logic monitor_on;
  int   insertions;
  int   rank_insertions [RANKS];

  function automatic logic [SAD_W-1:0] selected_raw(int part);
    logic [SAD_W-1:0] raw;
    raw = '0;
    for (int j = 0; j < LANES; j++) begin
      if (select_lane[j]) begin
        raw = raw | lane_raw_sad[(j*PARTS + part)*SAD_W +: SAD_W];
      end
    end
    return raw;
  endfunction

  // Rank where the candidate goes, RANKS when it beats no entry
  function automatic int insert_rank(int part);
    for (int k = 0; k < RANKS; k++) begin
      if (candidate_first || model_costed[part][k] > candidate_costed[part]) begin
        return k;
      end
    end
    return RANKS;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid     = 1'b0;
      candidate_valid = 1'b0;
      for (int p = 0; p < PARTS; p++) begin
        for (int k = 0; k < RANKS; k++) begin
          rank_wanted[p][k] = 1'b0;
        end
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        int rank;
        rank = insert_rank(p);
        for (int k = 0; k < RANKS; k++) begin
          rank_wanted[p][k] = scan_en | (engine_enable & candidate_valid & (k >= rank));
        end
      end

      if (engine_enable && !scan_en) begin
        // Insert
        if (candidate_valid) begin
          for (int p = 0; p < PARTS; p++) begin
            int rank;
            rank = insert_rank(p);
            if (rank < RANKS) begin
              insertions++;
              rank_insertions[rank]++;
            end
            for (int k = RANKS - 1; k > rank; k--) begin
              model_costed[p][k] = candidate_first ? EMPTY : model_costed[p][k-1];
              model_raw[p][k]    = model_raw[p][k-1];
              model_vector[p][k] = model_vector[p][k-1];
            end
            if (rank < RANKS) begin
              model_costed[p][rank] = candidate_costed[p];
              model_raw[p][rank]    = candidate_raw[p];
              model_vector[p][rank] = candidate_vector;
            end
          end
        end

        // Candidate stage
        candidate_valid  = taken_valid;
        candidate_first  = taken_first;
        candidate_vector = {DY_W'(taken_dy), DX_W'(taken_dx)};
        for (int p = 0; p < PARTS; p++) begin
          candidate_costed[p] = COSTED_W'(taken_raw[p]) + COSTED_W'(taken_cost);
          candidate_raw[p]    = taken_raw[p];
        end

        // Taken stage
        taken_valid = select_valid;
        taken_first = select_first;
        taken_dx    = select_dx;
        taken_dy    = select_dy;
        taken_cost  = lane_cost;
        for (int p = 0; p < PARTS; p++) begin
          taken_raw[p] = selected_raw(p);
        end
      end
    end
  end

  // Storage of the tracker after a scan shift, which the model cannot follow
  task automatic take_storage();
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < RANKS; k++) begin
        model_costed[p][k] = u_dut.costed[p][k];
        model_raw[p][k]    = u_dut.raw[p][k];
        model_vector[p][k] = u_dut.vector[p][k];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Entries against the model
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (compare_on) begin
      for (int p = 0; p < PARTS; p++) begin
        for (int k = 0; k < RANKS; k++) begin
          check(entry_raw_sad[(p*RANKS + k)*SAD_W +: SAD_W] === model_raw[p][k] &&
                entry_vector[(p*RANKS + k)*PEL_PAIR_W +: PEL_PAIR_W] === model_vector[p][k] &&
                u_dut.costed[p][k] === model_costed[p][k],
                $sformatf("partition %0d rank %0d holds raw %h vector %h cost %h, model %h %h %h", p, k,
                          entry_raw_sad[(p*RANKS + k)*SAD_W +: SAD_W],
                          entry_vector[(p*RANKS + k)*PEL_PAIR_W +: PEL_PAIR_W], u_dut.costed[p][k],
                          model_raw[p][k], model_vector[p][k], model_costed[p][k]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gate edges
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    reset_edge = ~rst_n;
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_partition
    for (genvar k = 0; k < RANKS; k++) begin : g_rank
      int edges;
      int seen;

      initial begin
        edges = 0;
        seen  = 0;
      end

      always @(posedge u_dut.g_partition[p].g_rank[k].rank_clk) edges++;

      always @(negedge clk) begin
        if (monitor_on && reset_edge === 1'b1) begin
          reset_checks[p][k]++;
          check(edges - seen == 1, $sformatf("partition %0d rank %0d gate passed %0d edges in reset, expected 1",
                                             p, k, edges - seen));
        end else if (monitor_on) begin
          check((edges - seen) == int'(rank_wanted[p][k] === 1'b1),
                $sformatf("partition %0d rank %0d gate passed %0d edges, expected %b",
                          p, k, edges - seen, rank_wanted[p][k]));
        end
        seen = edges;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Small SADs and costs give equal costs and insertions at every rank
  task automatic drive(input logic valid, input logic first);
    select_valid <= valid;
    select_first <= first;
    select_lane  <= valid ? LANES'(1) << $urandom_range(0, LANES - 1) : '0;
    select_dx    <= LANE_DX_W'($urandom_range(0, 31) - 16);
    select_dy    <= DY_W'($urandom_range(0, ROWS - 1) + DY_MIN);
    lane_cost    <= COST_W'($urandom_range(0, 15));
    for (int i = 0; i < LANES * PARTS; i++) begin
      lane_raw_sad[i*SAD_W +: SAD_W] <= SAD_W'($urandom_range(0, 255));
    end
  endtask

  // One search of a number of candidates, with gaps and engine freezes at
  // the given rates in percent
  task automatic search(input int candidates, input int gap_rate, input int freeze_rate);
    int issued;
    issued = 0;
    while (issued < candidates) begin
      @(posedge clk);
      if (int'($urandom_range(1, 100)) <= freeze_rate) begin
        // Frozen with a valid candidate in the stages, fresh inputs at the pins
        engine_enable <= 1'b0;
        drive(1'b1, 1'b0);
        repeat ($urandom_range(1, 12)) begin
          @(posedge clk);
          drive(1'b1, 1'b0);
        end
        engine_enable <= 1'b1;
      end
      if (issued > 0 && int'($urandom_range(1, 100)) <= gap_rate) begin
        drive(1'b0, 1'b0);
      end else begin
        drive(1'b1, issued == 0);
        issued++;
      end
    end
  endtask

  // Pipeline drained, then the engine gate closes as at a search end
  task automatic search_end(input int idle_cycles);
    @(posedge clk);
    drive(1'b0, 1'b0);
    repeat (3) @(posedge clk);
    engine_enable <= 1'b0;
    repeat (idle_cycles) begin
      @(posedge clk);
      drive(1'b1, 1'b0);
    end
    @(posedge clk);
    drive(1'b0, 1'b0);
    engine_enable <= 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int insertions_before;

    errors          = 0;
    checks          = 0;
    insertions      = 0;
    rank_insertions = '{default: 0};
    reset_checks    = '{default: 0};
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    engine_enable   = 1'b0;
    compare_on      = 1'b0;
    monitor_on      = 1'b0;
    drive(1'b0, 1'b0);

    repeat (2) @(posedge clk);
    monitor_on <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n      <= 1'b1;
    compare_on <= 1'b1;
    repeat (4) @(posedge clk);
    engine_enable <= 1'b1;

    // Search with gaps, then its end with the engine closed
    search(400, 20, 0);
    search_end(100);

    // Search with freezes that hold a valid candidate
    search(400, 10, 5);
    search_end(20);

    // Back-to-back searches, each first candidate right after the last one
    search(200, 0, 0);
    search(200, 0, 0);
    search(200, 0, 3);
    search_end(20);

    // Scan shift opens every rank gate, capture leaves them closed with the
    // engine stopped. The storage is taken over from the tracker after it.
    @(posedge clk);
    engine_enable <= 1'b0;
    compare_on    <= 1'b0;
    scan_en       <= 1'b1;
    repeat (6) @(posedge clk);
    scan_en <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    take_storage();
    compare_on <= 1'b1;
    @(posedge clk);
    engine_enable <= 1'b1;
    insertions_before = insertions;
    search(300, 10, 2);
    search_end(20);
    check(insertions > insertions_before, "no insertion after the scan test");

    repeat (10) @(posedge clk);
    $display("%0d insertions, by rank %p", insertions, rank_insertions);
    for (int k = 0; k < RANKS; k++) begin
      check(rank_insertions[k] > 0, $sformatf("no insertion at rank %0d", k));
    end
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < RANKS; k++) begin
        check(reset_checks[p][k] > 0, $sformatf("partition %0d rank %0d: no edge checked in reset", p, k));
      end
    end
    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
