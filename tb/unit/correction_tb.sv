// =============================================================================
// correction_tb.sv
// Unit testbench of the correction unit
// =============================================================================

`timescale 1ns / 1ps

module correction_tb;

  localparam int MAX_CASES     = 4096;
  localparam int WATCHDOG      = 200;
  localparam int LATENCY_LIMIT = 17;
  localparam int COST_FIELD    = 17;

  // ===========================================================================
  // Clock, reset and ports
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #3.75 clk = ~clk;

  logic         load_valid;
  logic         load_ready;
  logic [575:0] load_raw_sad;
  logic [359:0] load_vector;
  logic [7:0]   load_mb_x;
  logic [7:0]   load_mb_y;
  logic [7:0]   load_frame;
  logic [7:0]   load_lambda;
  logic         load_left_avail;
  logic         load_above_avail;
  logic         load_above_left_avail;
  logic         load_above_right_avail;
  logic [40:0]  load_above_left;
  logic [40:0]  load_above;
  logic [40:0]  load_above_right;
  logic         fv_valid;
  logic         fv_wanted;
  logic         fv_take;
  logic [63:0]  fv_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         busy;

  assign fv_take = fv_valid & fv_wanted;

  correction dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .load_valid             (load_valid),
    .load_ready             (load_ready),
    .load_raw_sad           (load_raw_sad),
    .load_vector            (load_vector),
    .load_mb_x              (load_mb_x),
    .load_mb_y              (load_mb_y),
    .load_frame             (load_frame),
    .load_lambda            (load_lambda),
    .load_left_avail        (load_left_avail),
    .load_above_avail       (load_above_avail),
    .load_above_left_avail  (load_above_left_avail),
    .load_above_right_avail (load_above_right_avail),
    .load_above_left        (load_above_left),
    .load_above             (load_above),
    .load_above_right       (load_above_right),
    .fv_wanted              (fv_wanted),
    .fv_take                (fv_take),
    .fv_data                (fv_data),
    .res_valid              (res_valid),
    .res_ready              (res_ready),
    .res_data               (res_data),
    .busy                   (busy)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0]              count_memory [1];
  logic [575:0]             sad_memory [MAX_CASES];
  logic [359:0]             vector_memory [MAX_CASES];
  logic [158:0]             context_memory [MAX_CASES];
  logic [63:0]              fv_memory [MAX_CASES];
  logic [127:0]             res_memory [MAX_CASES];
  logic [36*COST_FIELD-1:0] cost_memory [MAX_CASES];

  int case_count;

  task automatic read_vectors();
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_correction";
    end
    $readmemh({folder, "/count.hex"}, count_memory);
    $readmemh({folder, "/sad.hex"}, sad_memory);
    $readmemh({folder, "/vector.hex"}, vector_memory);
    $readmemh({folder, "/context.hex"}, context_memory);
    $readmemh({folder, "/fv.hex"}, fv_memory);
    $readmemh({folder, "/res.hex"}, res_memory);
    $readmemh({folder, "/cost.hex"}, cost_memory);
    case_count = int'(count_memory[0]);
    if (case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "case count %0d", case_count);
    end
  endtask

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  int         cycle;
  int         failures;
  int         passed;
  int         failed;
  int         cost_checks;
  int         worst_latency;
  int         worst_edge_latency;
  int         active;
  logic       running;
  logic       fv_expected;
  logic       in_flight;
  logic [8:0] partitions_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR case %0d cycle %0d: %s", active, cycle, message);
    end
  endtask

  // Corrected cost of every recosted candidate
  always @(negedge clk) begin
    if (running && rst_n && |dut.stage3_tag) begin
      int part;
      part = $clog2(int'(dut.stage3_tag));
      if (!$onehot(dut.stage3_tag)) begin
        fail($sformatf("stage 3 tag %b", dut.stage3_tag));
      end else begin
        if (partitions_seen[part]) begin
          fail($sformatf("partition %0d recosted twice", part));
        end
        partitions_seen[part] = 1'b1;
        for (int rank = 0; rank < 4; rank++) begin
          logic [COST_FIELD-1:0] want;
          want = cost_memory[active][COST_FIELD*(4*part + rank) +: COST_FIELD];
          cost_checks++;
          if (dut.corrected_cost[rank] !== want) begin
            fail($sformatf("partition %0d rank %0d cost %0d, expected %0d",
                           part, rank, dut.corrected_cost[rank], want));
          end
        end
      end
    end
  end

  // Handshake rules
  always @(negedge clk) begin
    if (running && rst_n) begin
      if (fv_wanted && !fv_expected) begin
        fail("fv_wanted outside the wait for final vectors");
      end
      if (in_flight && load_ready) begin
        fail("load_ready while a macroblock is loaded");
      end
      if (in_flight && !busy) begin
        fail("busy low while a macroblock is loaded");
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Idle inputs alternate between junk and unknowns.
  task automatic scramble_load();
    if ($urandom_range(1) == 1) begin
      load_raw_sad           = {18{$urandom()}};
      load_vector            = 360'({12{$urandom()}});
      load_mb_x              = 8'($urandom());
      load_mb_y              = 8'($urandom());
      load_frame             = 8'($urandom());
      load_lambda            = 8'($urandom());
      load_left_avail        = 1'($urandom());
      load_above_avail       = 1'($urandom());
      load_above_left_avail  = 1'($urandom());
      load_above_right_avail = 1'($urandom());
      load_above_left        = 41'({$urandom(), $urandom()});
      load_above             = 41'({$urandom(), $urandom()});
      load_above_right       = 41'({$urandom(), $urandom()});
    end else begin
      load_raw_sad           = 'x;
      load_vector            = 'x;
      load_mb_x              = 'x;
      load_mb_y              = 'x;
      load_frame             = 'x;
      load_lambda            = 'x;
      load_left_avail        = 'x;
      load_above_avail       = 'x;
      load_above_left_avail  = 'x;
      load_above_right_avail = 'x;
      load_above_left        = 'x;
      load_above             = 'x;
      load_above_right       = 'x;
    end
  endtask

  task automatic scramble_fv();
    fv_data = ($urandom_range(1) == 1) ? {$urandom(), $urandom()} : 'x;
  endtask

  task automatic drive_load(input int number);
    logic [158:0] context_word;
    context_word           = context_memory[number];
    load_raw_sad           = sad_memory[number];
    load_vector            = vector_memory[number];
    load_mb_x              = context_word[7:0];
    load_mb_y              = context_word[15:8];
    load_lambda            = context_word[23:16];
    load_left_avail        = context_word[24];
    load_above_avail       = context_word[25];
    load_above_left_avail  = context_word[26];
    load_above_right_avail = context_word[27];
    load_above_left        = context_word[68:28];
    load_above             = context_word[109:69];
    load_above_right       = context_word[150:110];
    load_frame             = context_word[158:151];
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Every step below starts and ends at a falling edge.
  task automatic run_case(input int number, input logic at_once = 1'b0);
    logic         left_edge;
    logic         backpressure;
    logic         accepted;
    logic         taken;
    logic [127:0] first_data;
    int           start_cycle;
    int           waited;
    int           latency;
    int           failures_before;

    active          = number;
    failures_before = failures;
    left_edge       = ~context_memory[number][24];
    backpressure    = $urandom_range(1) == 1;
    partitions_seen = '0;
    fv_expected     = 1'b0;

    // load
    if (!at_once) begin
      wait_cycles($urandom_range(2));
    end
    drive_load(number);
    load_valid = 1'b1;
    waited     = 0;
    do begin
      accepted = load_ready;
      start_cycle = cycle;
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG) begin
        $fatal(1, "case %0d: load never accepted", number);
      end
    end while (!accepted);
    load_valid  = 1'b0;
    in_flight   = 1'b1;
    fv_expected = ~left_edge;
    scramble_load();

    // final vectors, offered before or after fv_wanted
    if (!left_edge) begin
      wait_cycles($urandom_range(4));
      fv_data  = fv_memory[number];
      fv_valid = 1'b1;
      waited   = 0;
      do begin
        taken = fv_wanted;
        start_cycle = cycle;
        @(negedge clk);
        waited++;
        if (waited > WATCHDOG) begin
          $fatal(1, "case %0d: final vectors never taken", number);
        end
      end while (!taken);
      fv_valid    = 1'b0;
      fv_expected = 1'b0;
      scramble_fv();
    end

    // result
    waited = 0;
    latency = -1;
    forever begin
      res_ready = backpressure ? 1'($urandom_range(1)) : 1'b1;
      if (res_valid) begin
        if (latency < 0) begin
          latency    = cycle - start_cycle;
          first_data = res_data;
          if (first_data !== res_memory[number]) begin
            fail($sformatf("res_data %h, expected %h", first_data, res_memory[number]));
          end
        end else if (res_data !== first_data) begin
          fail("res_data changed before res_ready");
        end
        if (res_ready) begin
          break;
        end
      end
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG) begin
        $fatal(1, "case %0d: no result", number);
      end
    end
    @(negedge clk);
    in_flight = 1'b0;
    res_ready = 1'b0;

    if (partitions_seen != 9'h1FF) begin
      fail($sformatf("partitions recosted %b", partitions_seen));
    end
    if (left_edge) begin
      if (latency > worst_edge_latency) begin
        worst_edge_latency = latency;
      end
    end else begin
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles", latency));
      end
    end
    if (failures == failures_before) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // ===========================================================================
  // Reset in mid-correction
  // ===========================================================================

  task automatic reset_during_run(input int number);
    active = number;
    drive_load(number);
    load_valid = 1'b1;
    while (!load_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    load_valid = 1'b0;
    running    = 1'b0;
    fv_data    = fv_memory[number];
    fv_valid   = 1'b1;
    wait_cycles(6);
    fv_valid = 1'b0;
    scramble_fv();
    #1;
    rst_n = 1'b0;
    #1;
    if (load_ready !== 1'b0 || res_valid !== 1'b0 || fv_wanted !== 1'b0 || busy !== 1'b0) begin
      fail("outputs not cleared in reset");
    end
    wait_cycles(3);
    rst_n = 1'b1;
    @(negedge clk);
    if (load_ready !== 1'b1 || busy !== 1'b0 || res_valid !== 1'b0) begin
      fail("not idle in the first cycle after reset");
    end
    running   = 1'b1;
    in_flight = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    read_vectors();
    cycle              = 0;
    failures           = 0;
    passed             = 0;
    failed             = 0;
    cost_checks        = 0;
    worst_latency      = 0;
    worst_edge_latency = 0;
    active             = 0;
    running            = 1'b0;
    in_flight          = 1'b0;
    fv_expected        = 1'b0;
    rst_n              = 1'b0;
    load_valid         = 1'b0;
    fv_valid           = 1'b0;
    res_ready          = 1'b0;
    scramble_fv();
    scramble_load();
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);
    running = 1'b1;

    for (int number = 0; number < case_count; number++) begin
      run_case(number);
    end

    // The case after the reset is loaded in the first cycle after it.
    reset_during_run(1);
    run_case(0, 1'b1);

    $display("correction: %0d corrected costs checked", cost_checks);
    $display("FIGURE correction_latency %0d", worst_latency);
    $display("left-edge load to res_valid %0d cycles", worst_edge_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failures != 0 || passed != case_count + 1) begin
      $fatal(1, "BENCH FAIL correction");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
