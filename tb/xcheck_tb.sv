// =============================================================================
// xcheck_tb.sv
// Control outputs known after reset, from an unknown start
// =============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GAP     = 12;
  localparam int SETTLE  = 8;
  localparam int WINDOW  = 64;
  localparam int OUTPUTS = 12;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [63:0]  cur_tdata;
  logic         cur_tvalid;
  logic         cur_tready;
  logic         cur_tlast;
  logic         cur_tuser;
  logic [63:0]  ref_tdata;
  logic         ref_tvalid;
  logic         ref_tready;
  logic         ref_tlast;
  logic         ref_tuser;
  logic [63:0]  fv_data;
  logic         fv_valid;
  logic         fv_ready;
  logic [127:0] res_data;
  logic         res_valid;
  logic         res_ready;
  logic         axil_aclk;
  logic         axil_aresetn;
  logic [7:0]   axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [7:0]   axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;

  leros_ime dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #3.75ns;
      clk = ~clk;
    end
  end

  initial begin
    tck = 1'b0;
    #7ns;
    forever begin
      #25ns;
      tck = ~tck;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle inputs, functional mode
  // ---------------------------------------------------------------------------

  initial begin
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    trst_n       = 1'b1;
    tms          = 1'b1;
    tdi          = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    cur_tdata    = '0;
    cur_tvalid   = 1'b0;
    cur_tlast    = 1'b0;
    cur_tuser    = 1'b0;
    ref_tdata    = '0;
    ref_tvalid   = 1'b0;
    ref_tlast    = 1'b0;
    ref_tuser    = 1'b0;
    fv_data      = '0;
    fv_valid     = 1'b0;
    res_ready    = 1'b0;
    axil_awaddr  = '0;
    axil_awvalid = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axil_araddr  = '0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Outputs under watch
  // ---------------------------------------------------------------------------

  string names [OUTPUTS] = '{"cur_tready", "ref_tready", "fv_ready", "res_valid", "axil_awready",
                             "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid", "tdo",
                             "axil_aclk", "scan_out"};
  int    unknown [OUTPUTS];

  function automatic logic [15:0] watched(input int index);
    case (index)
      0:       return {15'd0, cur_tready};
      1:       return {15'd0, ref_tready};
      2:       return {15'd0, fv_ready};
      3:       return {15'd0, res_valid};
      4:       return {15'd0, axil_awready};
      5:       return {15'd0, axil_wready};
      6:       return {15'd0, axil_bvalid};
      7:       return {15'd0, axil_arready};
      8:       return {15'd0, axil_rvalid};
      9:       return {15'd0, tdo};
      10:      return {15'd0, axil_aclk};
      default: return scan_out;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reset in the chosen order, then watch
  // ---------------------------------------------------------------------------

  initial begin
    string order;
    int    failures;

    if (!$value$plusargs("order=%s", order)) begin
      order = "core_first";
    end
    if (order != "core_first" && order != "lite_first") begin
      $error("order %s is neither core_first nor lite_first", order);
      $finish;
    end
    foreach (unknown[i]) begin
      unknown[i] = 0;
    end

    // Every asynchronous reset sees a falling edge whatever the start
    #1ns;
    rst_n        = 1'b0;
    axil_aresetn = 1'b0;
    trst_n       = 1'b0;

    repeat (GAP) @(posedge clk);
    #1ns;
    trst_n = 1'b1;
    if (order == "core_first") begin
      rst_n = 1'b1;
    end else begin
      axil_aresetn = 1'b1;
    end
    repeat (GAP) @(posedge clk);
    #1ns;
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    repeat (SETTLE) @(posedge clk);

    // Both clock phases, so that the forwarded clock is seen high and low
    repeat (WINDOW * 2) begin
      @(clk);
      #1ns;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(watched(i))) begin
          if (unknown[i] == 0) begin
            $display("%s unknown (%b) at %0t", names[i], watched(i), $time);
          end
          unknown[i]++;
        end
      end
    end

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s %s", names[i], unknown[i] == 0 ? "known" : $sformatf("unknown in %0d samples", unknown[i]));
      failures += (unknown[i] != 0);
    end
    if (failures != 0) begin
      $error("%0d control outputs unknown after reset, order %s", failures, order);
      $display("XCHECK FAIL %s", order);
    end else begin
      $display("XCHECK PASS %s", order);
    end
    $finish;
  end

endmodule
