// =============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// =============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS      = 16;
  localparam int EXTRA       = 32;
  localparam int MAX_LENGTH  = 4096;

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
  // Shift clock
  // ---------------------------------------------------------------------------

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 40.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Quiet functional inputs, shift mode
  // ---------------------------------------------------------------------------

  initial begin
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    trst_n       = 1'b0;
    tck          = 1'b0;
    tms          = 1'b1;
    tdi          = 1'b0;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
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
  // Chain table: length in [31:16], inversion in [0]
  // ---------------------------------------------------------------------------

  logic [31:0] table_words [CHAINS];
  int          length      [CHAINS];
  bit          inverted    [CHAINS];
  int          longest;

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // One pseudo-random stream a chain, kept whole so that scan_out can be
  // compared with the bit that entered its chain length cycles before
  bit [MAX_LENGTH * 2 + EXTRA - 1:0] sent [CHAINS];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int failures;

  initial begin
    string table_file;
    int    cycles;
    bit [31:0] state;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("no +chains=FILE given");
      $finish;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(table_words[c]) || table_words[c][31:16] == 0 || table_words[c][31:16] > MAX_LENGTH) begin
        $error("chain table %s has no usable entry for chain %0d", table_file, c);
        $finish;
      end
      length[c]   = int'(table_words[c][31:16]);
      inverted[c] = table_words[c][0];
      longest     = (length[c] > longest) ? length[c] : longest;
    end

    state = 32'h1D87_2B41;
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < MAX_LENGTH * 2 + EXTRA; n++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sent[c][n] = state[0];
      end
      compared[c]   = 0;
      mismatches[c] = 0;
      unknown[c]    = 0;
    end

    // Inputs change on the falling edge, scan_out is read just before it
    cycles = 2 * longest + EXTRA;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (n > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          // After rising edge n - 1 the last flop holds the bit sent length - 1 edges before
          if (n - 1 >= length[c] - 1) begin
            compared[c]++;
            if ($isunknown(scan_out[c])) begin
              unknown[c]++;
            end else if (scan_out[c] !== (sent[c][n - length[c]] ^ inverted[c])) begin
              mismatches[c]++;
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = sent[c][n];
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %4d flops, %4d bits compared, %0d wrong, %0d unknown",
               c, length[c], compared[c], mismatches[c], unknown[c]);
      if (mismatches[c] != 0 || unknown[c] != 0 || compared[c] < length[c]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("%0d chains did not shift their pattern", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
