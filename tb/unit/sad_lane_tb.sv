// =============================================================================
// sad_lane_tb.sv
// Unit testbench of one SAD lane and its gates
// =============================================================================

`timescale 1ns / 1ps

module sad_lane_tb;
  import leros_ime_pkg::*;

  localparam real CLK_HALF = 3.3335;
  localparam int  GROUPS_RUN = 40;

  logic clk;
  logic engine_clock_enable;
  logic scan_en;
  logic lane_clk;

  int errors;
  int checks;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [16*PIXEL_W-1:0]   window_row;
  logic [16*PIXEL_W-1:0]   current_row;
  logic                    block_first;
  logic                    block_lower;
  logic                    combine;
  logic                    combine_whole;
  logic [PARTS*SAD_W-1:0]  raw_sad;

  // The engine gate as the top builds it
  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  sad_lane u_dut (
    .clk                 (clk),
    .lane_clk            (lane_clk),
    .engine_clock_enable (engine_clock_enable),
    .scan_en             (scan_en),
    .window_row          (window_row),
    .current_row         (current_row),
    .block_first         (block_first),
    .block_lower         (block_lower),
    .combine             (combine),
    .combine_whole       (combine_whole),
    .raw_sad             (raw_sad)
  );

  // ---------------------------------------------------------------------------
  // Reference sums
  // ---------------------------------------------------------------------------

  logic [PIXEL_W-1:0] window_pixel  [16][16];
  logic [PIXEL_W-1:0] current_pixel [16][16];
  logic [SAD_W-1:0]   expected      [PARTS];
  logic [SAD_W-1:0]   group_sad     [PARTS];

  // Partition order 16x16, 16x8 upper and lower, 8x16 left and right, 8x8
  task automatic group_sums();
    int block [4];
    for (int b = 0; b < 4; b++) begin
      block[b] = 0;
    end
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 16; i++) begin
        int a;
        int c;
        a = window_pixel[r][i];
        c = current_pixel[r][i];
        block[2 * (r / 8) + i / 8] += (a > c) ? a - c : c - a;
      end
    end
    group_sad[0] = SAD_W'(block[0] + block[1] + block[2] + block[3]);
    group_sad[1] = SAD_W'(block[0] + block[1]);
    group_sad[2] = SAD_W'(block[2] + block[3]);
    group_sad[3] = SAD_W'(block[0] + block[2]);
    group_sad[4] = SAD_W'(block[1] + block[3]);
    for (int b = 0; b < 4; b++) begin
      group_sad[5 + b] = SAD_W'(block[b]);
    end
  endtask

  // The lane has no reset, so its outputs are judged from the end of the
  // first group on
  bit outputs_known;

  task automatic check_held(input string where);
    if (!outputs_known) begin
      return;
    end
    for (int p = 0; p < PARTS; p++) begin
      check(raw_sad[p*SAD_W +: SAD_W] === expected[p],
            $sformatf("partition %0d reads %0d, expected %0d (%s)", p, raw_sad[p*SAD_W +: SAD_W], expected[p], where));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cycles
  // ---------------------------------------------------------------------------

  function automatic logic [16*PIXEL_W-1:0] random_row();
    logic [16*PIXEL_W-1:0] row;
    for (int i = 0; i < 16; i++) begin
      row[i*PIXEL_W +: PIXEL_W] = PIXEL_W'($urandom);
    end
    return row;
  endfunction

  // A stall cycle closes the engine gate and drives noise on every input,
  // combine included, which the lane must ignore
  task automatic stall_cycle();
    @(negedge clk);
    engine_clock_enable = 1'b0;
    window_row          = random_row();
    current_row         = random_row();
    block_first         = 1'($urandom);
    block_lower         = 1'($urandom);
    combine             = 1'($urandom);
    combine_whole       = 1'($urandom);
    @(posedge clk);
    #1;
    check_held("stall");
  endtask

  // Enabled cycle k of a group: row k enters, row k - 2 is accumulated, the
  // partition sums load at k = 18 and the 16x16 sum at k = 19
  task automatic group_cycle(input int k, input int stall_percent);
    while ($urandom_range(99) < stall_percent) begin
      stall_cycle();
    end
    @(negedge clk);
    engine_clock_enable = 1'b1;
    if (k < 16) begin
      for (int i = 0; i < 16; i++) begin
        window_row[i*PIXEL_W +: PIXEL_W]  = window_pixel[k][i];
        current_row[i*PIXEL_W +: PIXEL_W] = current_pixel[k][i];
      end
    end else begin
      window_row  = random_row();
      current_row = random_row();
    end
    if (k >= 2 && k < 18) begin
      block_first = (k - 2) % 8 == 0;
      block_lower = (k - 2) >= 8;
    end else begin
      block_first = 1'($urandom);
      block_lower = 1'($urandom);
    end
    combine       = k == 18;
    combine_whole = k == 19;
    @(posedge clk);
    #1;
    if (k == 18) begin
      for (int p = 1; p < PARTS; p++) begin
        expected[p] = group_sad[p];
      end
    end
    if (k == 19) begin
      expected[0] = group_sad[0];
    end
    check_held($sformatf("enabled cycle %0d", k));
  endtask

  task automatic run_group(input int stall_percent);
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 16; i++) begin
        window_pixel[r][i]  = PIXEL_W'($urandom);
        current_pixel[r][i] = PIXEL_W'($urandom);
      end
    end
    group_sums();
    for (int k = 0; k < 20; k++) begin
      group_cycle(k, stall_percent);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [PARTS*SAD_W-1:0] before_scan;
    int                     changed;

    errors              = 0;
    checks              = 0;
    scan_en             = 1'b0;
    engine_clock_enable = 1'b0;
    combine             = 1'b0;
    combine_whole       = 1'b0;
    block_first         = 1'b0;
    block_lower         = 1'b0;
    window_row          = '0;
    current_row         = '0;
    repeat (3) @(posedge clk);

    // First group without stalls
    outputs_known = 1'b0;
    run_group(0);
    outputs_known = 1'b1;
    check_held("first group");

    // Groups with stalls between enabled cycles
    for (int g = 0; g < GROUPS_RUN; g++) begin
      run_group(g % 4 == 0 ? 0 : 10 * (g % 4));
    end

    // Long idle with noise on every control input
    repeat (50) begin
      stall_cycle();
    end

    // Extreme pixels, every difference 255
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 16; i++) begin
        window_pixel[r][i]  = (r + i) % 2 ? 8'hFF : 8'h00;
        current_pixel[r][i] = (r + i) % 2 ? 8'h00 : 8'hFF;
      end
    end
    group_sums();
    for (int k = 0; k < 20; k++) begin
      group_cycle(k, 20);
    end
    check(expected[0] == 16'(255 * 256), $sformatf("16x16 sum of the extreme group %0d", expected[0]));

    // Scan shift: scan_en opens every gate with the engine enable and the
    // combine strobes low, so the accumulators and the partition sums move
    @(negedge clk);
    before_scan         = raw_sad;
    engine_clock_enable = 1'b0;
    combine             = 1'b0;
    combine_whole       = 1'b0;
    block_first         = 1'b0;
    window_row          = random_row();
    current_row         = random_row() ^ {16{8'h80}};
    scan_en             = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b0;
    changed = 0;
    for (int p = 0; p < PARTS; p++) begin
      changed += int'(raw_sad[p*SAD_W +: SAD_W] !== before_scan[p*SAD_W +: SAD_W]);
    end
    check(changed == PARTS, $sformatf("%0d of %0d partition sums moved with scan_en high", changed, PARTS));

    // Capture: scan_en low leaves the functional enables in charge
    for (int p = 0; p < PARTS; p++) begin
      expected[p] = raw_sad[p*SAD_W +: SAD_W];
    end
    repeat (20) begin
      stall_cycle();
    end
    for (int g = 0; g < 4; g++) begin
      run_group(25);
    end

    $display("%0d checks over %0d groups", checks, GROUPS_RUN + 6);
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
    #2ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
