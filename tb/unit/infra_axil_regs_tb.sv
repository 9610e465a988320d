// =============================================================================
// infra_axil_regs_tb.sv
// Unit testbench of the AXI4-Lite register file
// =============================================================================

`timescale 1ns / 1ps

// The testbench drives its inputs with nonblocking assignments, as a
// register would
/* verilator lint_off INITIALDLY */

module infra_axil_regs_tb;

  localparam real CLK_HALF = 3.75;

  localparam logic [31:0] ID_VALUE     = 32'h4C49_4D45;
  localparam logic [31:0] FRAME_RESET  = 32'h0000_2C4F;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_0004;

  logic        clk;
  logic        rst_n;
  logic        axil_aresetn;
  logic        lite_clk;
  logic        axil_aclk;
  logic        core_rst_n;
  logic        lite_rst_n;

  logic [7:0]  awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [7:0]  araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  logic        cfg_enable;
  logic [7:0]  cfg_width_m1;
  logic [7:0]  cfg_height_m1;
  logic [7:0]  cfg_lambda;
  logic [3:0]  status;
  logic [31:0] mb_count;
  logic [15:0] params;

  int errors;
  int checks;
  int layout_revision;

  clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_aresetn (axil_aresetn),
    .test_mode    (1'b0),
    .lite_clk     (lite_clk),
    .axil_aclk    (axil_aclk),
    .core_rst_n   (core_rst_n),
    .lite_rst_n   (lite_rst_n)
  );

  axil_regs u_dut (
    .lite_clk      (lite_clk),
    .lite_rst_n    (lite_rst_n),
    .scan_en       (1'b0),
    .axil_awaddr   (awaddr),
    .axil_awvalid  (awvalid),
    .axil_awready  (awready),
    .axil_wdata    (wdata),
    .axil_wstrb    (wstrb),
    .axil_wvalid   (wvalid),
    .axil_wready   (wready),
    .axil_bresp    (bresp),
    .axil_bvalid   (bvalid),
    .axil_bready   (bready),
    .axil_araddr   (araddr),
    .axil_arvalid  (arvalid),
    .axil_arready  (arready),
    .axil_rdata    (rdata),
    .axil_rresp    (rresp),
    .axil_rvalid   (rvalid),
    .axil_rready   (rready),
    .cfg_enable    (cfg_enable),
    .cfg_width_m1  (cfg_width_m1),
    .cfg_height_m1 (cfg_height_m1),
    .cfg_lambda    (cfg_lambda),
    .status        (status),
    .mb_count      (mb_count),
    .params        (params)
  );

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
  // Reference registers
  // ---------------------------------------------------------------------------

  logic [31:0] ctrl_model;
  logic [31:0] frame_model;
  logic [31:0] lambda_model;

  task automatic model_reset();
    ctrl_model   = 32'h0;
    frame_model  = FRAME_RESET;
    lambda_model = LAMBDA_RESET;
  endtask

  function automatic logic [31:0] expected(input logic [7:0] address);
    case (address[7:2])
      6'h00:   return ID_VALUE;
      6'h01:   return ctrl_model;
      6'h02:   return frame_model;
      6'h03:   return lambda_model;
      6'h04:   return {28'b0, status};
      6'h05:   return mb_count;
      6'h06:   return {8'b0, 8'(layout_revision), params};
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    case (address[7:2])
      6'h01: if (strobe[0]) ctrl_model[0] = data[0];
      6'h02: begin
        if (strobe[0]) frame_model[7:0]  = data[7:0];
        if (strobe[1]) frame_model[15:8] = data[15:8];
      end
      6'h03: if (strobe[0]) lambda_model[7:0] = data[7:0];
      default: ;
    endcase
  endtask

  task automatic check_outputs(input string where);
    check(cfg_enable === ctrl_model[0], $sformatf("cfg_enable %b, expected %b (%s)", cfg_enable, ctrl_model[0], where));
    check(cfg_width_m1 === frame_model[7:0], $sformatf("cfg_width_m1 %h, expected %h (%s)", cfg_width_m1, frame_model[7:0], where));
    check(cfg_height_m1 === frame_model[15:8], $sformatf("cfg_height_m1 %h, expected %h (%s)", cfg_height_m1, frame_model[15:8], where));
    check(cfg_lambda === lambda_model[7:0], $sformatf("cfg_lambda %h, expected %h (%s)", cfg_lambda, lambda_model[7:0], where));
  endtask

  // ---------------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------------

  // Inputs change 1 ns after the clock edge. Verilator sees axil_aclk one
  // step ahead of lite_clk behind the test multiplexer, so inputs driven at
  // the edge itself would race the register file.

  // Order 0 sends AW and W together, 1 sends AW first, 2 sends W first
  task automatic write_channels(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int order, input int gap);
    fork
      begin
        if (order == 2) repeat (gap) @(posedge axil_aclk);
        awaddr  <= #1 address;
        awvalid <= #1 1'b1;
        do @(posedge axil_aclk); while (!awready);
        awvalid <= #1 1'b0;
        awaddr  <= #1 8'hxx;
      end
      begin
        if (order == 1) repeat (gap) @(posedge axil_aclk);
        wdata  <= #1 data;
        wstrb  <= #1 strobe;
        wvalid <= #1 1'b1;
        do @(posedge axil_aclk); while (!wready);
        wvalid <= #1 1'b0;
        wdata  <= #1 32'hxxxx_xxxx;
      end
    join
  endtask

  task automatic write_response(input int delay);
    repeat (delay) @(posedge axil_aclk);
    bready <= #1 1'b1;
    do @(posedge axil_aclk); while (!bvalid);
    check(bresp === 2'b00, $sformatf("bresp %b", bresp));
    bready <= #1 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order = 0, input int gap = 0, input int delay = 0);
    write_channels(address, data, strobe, order, gap);
    write_response(delay);
    model_write(address, data, strobe);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input int delay = 0);
    araddr  <= #1 address;
    arvalid <= #1 1'b1;
    do @(posedge axil_aclk); while (!arready);
    arvalid <= #1 1'b0;
    araddr  <= #1 8'hxx;
    repeat (delay) @(posedge axil_aclk);
    rready <= #1 1'b1;
    do @(posedge axil_aclk); while (!rvalid);
    data = rdata;
    check(rresp === 2'b00, $sformatf("rresp %b", rresp));
    rready <= #1 1'b0;
  endtask

  task automatic read_check(input logic [7:0] address, input int delay = 0);
    logic [31:0] data;
    logic [31:0] want;
    want = expected(address);
    axi_read(address, data, delay);
    check(data === want, $sformatf("read 0x%02h gave %h, expected %h", address, data, want));
  endtask

  task automatic read_all(input string where);
    for (int address = 0; address < 8'h24; address += 4) begin
      read_check(8'(address));
    end
    read_check(8'hFC);
    check_outputs(where);
  endtask

  task automatic idle_master();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
    awaddr  = 8'h0;
    araddr  = 8'h0;
    wdata   = 32'h0;
    wstrb   = 4'h0;
  endtask

  // ---------------------------------------------------------------------------
  // Protocol monitors
  // ---------------------------------------------------------------------------

  // Nothing is ready or valid while the register file is in reset. A
  // two-state simulator starts the registers at random values, and a reset
  // that is low from the start gives no edge, so checking begins at the
  // first lite clock edge or reset edge.
  bit reset_seen = 1'b0;

  always @(posedge lite_clk or negedge lite_rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && lite_rst_n === 1'b0) begin
      check({awready, wready, arready, bvalid, rvalid} === 5'b0,
            $sformatf("ready or valid high in reset: aw %b w %b ar %b b %b r %b",
                      awready, wready, arready, bvalid, rvalid));
    end
  end

  logic        bvalid_held;
  logic        rvalid_held;
  logic [31:0] rdata_held;

  always @(posedge axil_aclk) begin
    if (lite_rst_n === 1'b1 && bvalid_held) begin
      check(bvalid === 1'b1, "bvalid dropped before bready");
    end
    if (lite_rst_n === 1'b1 && rvalid_held) begin
      check(rvalid === 1'b1 && rdata === rdata_held, "rvalid or rdata changed before rready");
    end
    bvalid_held = bvalid && !bready;
    rvalid_held = rvalid && !rready;
    rdata_held  = rdata;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [31:0] old_value;

    errors       = 0;
    checks       = 0;
    if (!$value$plusargs("layout_revision=%d", layout_revision)) begin
      layout_revision = 1;
    end
    rst_n        = 1'b0;
    axil_aresetn = 1'b0;
    status       = 4'h0;
    mb_count     = 32'h0;
    params       = 16'h1008;
    bvalid_held  = 1'b0;
    rvalid_held  = 1'b0;
    idle_master();
    model_reset();

    // Release both, access in the first cycle after the lite reset ends
    repeat (5) @(posedge clk);
    rst_n <= #1 1'b1;
    repeat (3) @(posedge clk);
    axil_aresetn <= #1 1'b1;
    wait (lite_rst_n === 1'b1);
    fork
      axi_write(8'h0C, 32'h0000_0021, 4'hF);
      read_check(8'h08);
    join
    check(cfg_lambda === 8'h21, "write in the first cycle after reset lost");
    read_all("after reset");

    // Every register, full strobes
    axi_write(8'h04, 32'hFFFF_FFFF, 4'hF);
    axi_write(8'h08, 32'hA5A5_1234, 4'hF);
    axi_write(8'h0C, 32'h0000_00C3, 4'hF);
    read_all("full writes");
    axi_write(8'h04, 32'h0000_0000, 4'hF);
    read_check(8'h04);
    check_outputs("enable cleared");

    // Read-only and unmapped addresses ignore writes
    axi_write(8'h00, 32'h1234_5678, 4'hF);
    axi_write(8'h10, 32'hFFFF_FFFF, 4'hF);
    axi_write(8'h14, 32'hFFFF_FFFF, 4'hF);
    axi_write(8'h18, 32'hFFFF_FFFF, 4'hF);
    axi_write(8'h1C, 32'hFFFF_FFFF, 4'hF);
    axi_write(8'h80, 32'hFFFF_FFFF, 4'hF);
    read_all("read-only writes");

    // Core state inputs
    status   = 4'hA;
    mb_count = 32'hDEAD_BEEF;
    params   = 16'h10_08;
    read_check(8'h10);
    read_check(8'h14);
    read_check(8'h18);
    status   = 4'h5;
    mb_count = 32'h0000_0001;
    read_check(8'h10);
    read_check(8'h14);

    // Byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(8'h08, $urandom, 4'(strobe));
      read_check(8'h08);
      axi_write(8'h0C, $urandom, 4'(strobe));
      read_check(8'h0C);
      axi_write(8'h04, $urandom, 4'(strobe));
      read_check(8'h04);
    end
    check_outputs("strobes");

    // Address old_value data and data old_value address
    for (int gap = 1; gap < 5; gap++) begin
      axi_write(8'h0C, $urandom, 4'hF, 1, gap, gap - 1);
      read_check(8'h0C);
      axi_write(8'h08, $urandom, 4'hF, 2, gap, gap - 1);
      read_check(8'h08, gap);
    end
    check_outputs("channel order");

    // Read and write of one register accepted in one cycle
    old_value = expected(8'h0C);
    fork
      axi_write(8'h0C, 32'h0000_0077, 4'hF);
      begin
        axi_read(8'h0C, data);
        check(data === old_value, $sformatf("read in the write cycle gave %h, expected old %h", data, old_value));
      end
    join
    read_check(8'h0C);
    old_value = expected(8'h08);
    fork
      axi_write(8'h08, 32'h0000_3344, 4'h3, 1, 2);
      begin
        repeat (2) @(posedge axil_aclk);
        axi_read(8'h08, data);
        check(data === old_value, $sformatf("read with the late data gave %h, expected old %h", data, old_value));
      end
    join
    read_check(8'h08);

    // Random traffic
    for (int i = 0; i < 150; i++) begin
      logic [7:0] address;
      address = 8'($urandom_range(0, 9) * 4);
      if ($urandom_range(0, 1) == 1) begin
        axi_write(address, $urandom, 4'($urandom), $urandom_range(0, 2), $urandom_range(0, 3), $urandom_range(0, 2));
      end else begin
        read_check(address, $urandom_range(0, 2));
      end
    end
    read_all("random traffic");

    // Register file reset in mid-write
    fork
      write_channels(8'h0C, 32'h0000_0055, 4'hF, 1, 3);
      begin
        repeat (1) @(posedge axil_aclk);
        axil_aresetn <= #1 1'b0;
      end
    join_any
    disable fork;
    idle_master();
    model_reset();
    repeat (6) @(posedge clk);
    check_outputs("in register file reset");
    check(core_rst_n === 1'b1, "core reset follows the register file reset");

    // Access in the first cycle after the port reset is released
    @(posedge axil_aclk);
    axil_aresetn <= #1 1'b1;
    @(posedge axil_aclk);
    fork
      axi_write(8'h04, 32'h1, 4'h1);
      read_check(8'h0C);
    join
    read_all("after register file reset");

    // Core reset alone leaves the register file running
    fork
      begin
        for (int i = 0; i < 20; i++) begin
          axi_write(8'h0C, $urandom, 4'hF, $urandom_range(0, 2), $urandom_range(0, 2));
          read_check(8'h0C);
        end
      end
      begin
        repeat (7) @(posedge clk);
        rst_n <= #1 1'b0;
        repeat (40) @(posedge clk);
        rst_n <= #1 1'b1;
      end
    join
    read_all("after core reset");

    // Read in mid-response when the register file reset comes
    fork
      begin
        araddr  <= #1 8'h08;
        arvalid <= #1 1'b1;
        do @(posedge axil_aclk); while (!arready);
        arvalid <= #1 1'b0;
        axil_aresetn <= #1 1'b0;
      end
    join
    idle_master();
    model_reset();
    repeat (4) @(posedge clk);
    check(rvalid === 1'b0, "rvalid kept through reset");
    axil_aresetn <= #1 1'b1;
    wait (lite_rst_n === 1'b1);
    read_all("after reset in mid-read");

    // Writes elsewhere leave the fields alone, though the held write data
    // differs from every field
    axi_write(8'h08, 32'h0000_1122, 4'hF);
    axi_write(8'h0C, 32'h0000_0033, 4'hF);
    axi_write(8'h10, 32'h0000_9A5C, 4'hF);
    axi_write(8'h04, 32'h0000_9A5C, 4'h2);
    axi_write(8'h08, 32'h0000_9A5C, 4'h0);
    axi_write(8'h0C, 32'h0000_9A5C, 4'hE);
    axi_write(8'h14, 32'h0000_0000, 4'hF);
    repeat (8) @(posedge axil_aclk);
    read_all("writes that miss the fields");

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
    #400us;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
