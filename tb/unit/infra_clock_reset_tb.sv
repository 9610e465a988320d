// =============================================================================
// infra_clock_reset_tb.sv
// Unit testbench of the lite clock and resets
// =============================================================================

`timescale 1ns / 1ps

module infra_clock_reset_tb;

  localparam real CLK_HALF = 3.75;

  logic clk;
  logic rst_n;
  logic axil_aresetn;
  logic test_mode;
  logic lite_clk;
  logic axil_aclk;
  logic core_rst_n;
  logic lite_rst_n;

  int errors;

  clock_reset u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_aresetn (axil_aresetn),
    .test_mode    (test_mode),
    .lite_clk     (lite_clk),
    .axil_aclk    (axil_aclk),
    .core_rst_n   (core_rst_n),
    .lite_rst_n   (lite_rst_n)
  );

  // Clock gate on the same clock
  logic gate_enable;
  logic gate_test_enable;
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int clk_edges;
  int lite_edges;
  int last_lite_edge;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge lite_clk) begin
    lite_edges++;
    last_lite_edge = clk_edges;
  end

  int gated_edges;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // The forwarded clock must follow the divided clock outside test mode
  always @(lite_clk or axil_aclk) begin
    #0.01;
    if (!test_mode && lite_clk !== axil_aclk) begin
      $display("ERROR %0t: axil_aclk %b differs from lite_clk %b", $time, axil_aclk, lite_clk);
      errors++;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Release away from the clock edge, as the ports are asynchronous
  task automatic settle();
    @(negedge clk);
    #1.3;
  endtask

  // Lite clock must rise by the third clk edge after a release: two edges
  // for the synchronizer and one for the divider
  task automatic check_restart(input string which);
    int start;
    int count;
    start = clk_edges;
    count = lite_edges;
    wait_clk(3);
    #0.1;
    check(lite_edges > count, $sformatf("lite_clk did not restart within three clk edges after %s", which));
    check(last_lite_edge - start <= 3, $sformatf("lite_clk first edge %0d clk edges after %s", last_lite_edge - start, which));
  endtask

  // Both counts are taken just after a clk edge
  task automatic check_running(input string phase);
    int count;
    wait_clk(1);
    #0.1;
    count = lite_edges;
    wait_clk(20);
    #0.1;
    check(lite_edges - count == 10, $sformatf("lite_clk gave %0d edges in 20 clk cycles while %s", lite_edges - count, phase));
  endtask

  task automatic check_stopped(input string phase);
    int count;
    count = lite_edges;
    wait_clk(20);
    check(lite_edges == count, $sformatf("lite_clk toggled while %s", phase));
    check(lite_clk === 1'b0, $sformatf("lite_clk is %b while %s", lite_clk, phase));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors       = 0;
    clk_edges    = 0;
    gated_edges  = 0;
    lite_edges   = 0;
    rst_n        = 1'b0;
    axil_aresetn = 1'b0;
    test_mode    = 1'b0;

    // Clock gate
    // Enable and test enable each pass clk, and an enable pulse within the
    // high phase gives no edge
    gate_enable      = 1'b0;
    gate_test_enable = 1'b0;
    gated_edges      = 0;
    wait_clk(4);
    check(gated_edges == 0, "gated clock ran while disabled");
    #1;
    gate_enable = 1'b1;
    wait_clk(4);
    #1;
    check(gated_edges == 4, $sformatf("gated clock gave %0d edges in 4 enabled cycles", gated_edges));
    gate_enable = 1'b0;
    wait_clk(4);
    #1;
    check(gated_edges == 4, "gated clock ran after the enable fell");
    gate_test_enable = 1'b1;
    wait_clk(4);
    #1;
    check(gated_edges == 8, "test enable does not pass the clock");
    gate_test_enable = 1'b0;
    gated_edges = 0;
    wait_clk(1);
    #1;
    gate_enable = 1'b1;
    #1.5;
    gate_enable = 1'b0;
    wait_clk(2);
    check(gated_edges == 0, "enable pulse in the high phase leaked through");

    // Both resets held
    wait_clk(4);
    check_stopped("both resets are held");
    check(core_rst_n === 1'b0 && lite_rst_n === 1'b0, "reset outputs not asserted while both are held");

    // Core reset released first
    settle();
    rst_n = 1'b1;
    check_restart("rst_n release");
    check(core_rst_n === 1'b1, "core_rst_n not released two clk edges after rst_n");
    check(lite_rst_n === 1'b0, "lite_rst_n released while axil_aresetn is held");
    check_running("only axil_aresetn is held");
    settle();
    axil_aresetn = 1'b1;
    repeat (2) @(posedge lite_clk);
    #0.1;
    check(lite_rst_n === 1'b1, "lite_rst_n not released two lite edges after axil_aresetn");
    check_running("no reset is held");

    // Register file reset alone keeps the clock
    settle();
    axil_aresetn = 1'b0;
    #0.1;
    check(lite_rst_n === 1'b0, "lite_rst_n not asserted at once");
    check(core_rst_n === 1'b1, "core_rst_n follows axil_aresetn");
    check_running("only axil_aresetn is held");

    // Both held, then register file reset released first
    settle();
    rst_n = 1'b0;
    #0.1;
    check(core_rst_n === 1'b0, "core_rst_n not asserted at once");
    check_stopped("both resets are held again");
    settle();
    axil_aresetn = 1'b1;
    check_restart("axil_aresetn release");
    check(core_rst_n === 1'b0, "core_rst_n released while rst_n is held");
    repeat (2) @(posedge lite_clk);
    #0.1;
    check(lite_rst_n === 1'b1, "lite_rst_n not released with rst_n held");
    check_running("only rst_n is held");
    settle();
    rst_n = 1'b1;
    wait_clk(2);
    #0.1;
    check(core_rst_n === 1'b1, "core_rst_n not released");
    check_running("no reset is held");

    // Core reset alone keeps the clock
    settle();
    rst_n = 1'b0;
    check_running("only rst_n is held");
    check(lite_rst_n === 1'b1, "lite_rst_n follows rst_n");
    settle();
    rst_n = 1'b1;
    wait_clk(3);

    // Test mode gives clk and the port resets
    settle();
    test_mode = 1'b1;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    #0.1;
    check(core_rst_n === 1'b0 && lite_rst_n === 1'b0, "test mode resets not asserted");
    begin
      int count;
      wait_clk(1);
      #0.1;
      count = lite_edges;
      wait_clk(10);
      #0.1;
      check(lite_edges - count == 10, "lite_clk is not clk in test mode");
    end
    settle();
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    #0.1;
    check(core_rst_n === 1'b1 && lite_rst_n === 1'b1, "test mode does not bypass the synchronizers");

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
    #100us;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
