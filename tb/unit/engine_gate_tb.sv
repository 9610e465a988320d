// =============================================================================
// engine_gate_tb.sv
// Unit testbench of the three engine clock gates
// =============================================================================

`timescale 1ns / 1ps

module engine_gate_tb;

  import leros_ime_pkg::*;

  localparam int  MAX_MB       = 64;
  localparam int  MAX_CUR      = 32 * MAX_MB;
  localparam int  MAX_REF      = 64 * 256;
  localparam int  FV_DELAY     = 6;
  localparam int  LATE_HOLD    = 2500;
  localparam int  SHIFT_CYCLES = 12;
  localparam int  WATCHDOG     = 20000;
  localparam real TCK_HALF     = 25.15;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;

  // ---------------------------------------------------------------------------
  // Case
  // ---------------------------------------------------------------------------

  // One frame, which is run again after every core reset
  string        case_dir;
  logic [31:0]  cfg_words [4];
  logic [63:0]  cur_words [MAX_CUR];
  logic [63:0]  ref_words [MAX_REF];
  logic [63:0]  fv_words  [MAX_MB];
  logic [127:0] res_words [MAX_MB];
  int           frame_width;
  int           frame_height;
  int           mb_total;
  int           cur_total;
  int           ref_total;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    $readmemh({case_dir, "/cfg.hex"}, cfg_words);
    $readmemh({case_dir, "/cur.hex"}, cur_words);
    $readmemh({case_dir, "/ref.hex"}, ref_words);
    $readmemh({case_dir, "/fv.hex"}, fv_words);
    $readmemh({case_dir, "/res.hex"}, res_words);
    if (cfg_words[0] != 32'd1) begin
      $fatal(1, "case %s has %0d frames, the bench takes one", case_dir, cfg_words[0]);
    end
    frame_width  = int'(cfg_words[1][7:0]) + 1;
    frame_height = int'(cfg_words[1][15:8]) + 1;
    mb_total     = frame_width * frame_height;
    cur_total    = 32 * mb_total;
    ref_total    = 64 * (frame_width + 2) * frame_height;
    if (mb_total > MAX_MB || ref_total > MAX_REF) begin
      $fatal(1, "case %s is too large for the bench", case_dir);
    end
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         axil_aresetn = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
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
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic [15:0]  scan_out;

  always #3.3335 clk = ~clk;

  initial begin
    #3.1;
    forever #(TCK_HALF) tck = ~tck;
  end

  leros_ime u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (scan_en),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .cur_tdata    (cur_tdata),
    .cur_tvalid   (cur_tvalid),
    .cur_tready   (cur_tready),
    .cur_tlast    (cur_tlast),
    .cur_tuser    (cur_tuser),
    .ref_tdata    (ref_tdata),
    .ref_tvalid   (ref_tvalid),
    .ref_tready   (ref_tready),
    .ref_tlast    (ref_tlast),
    .ref_tuser    (ref_tuser),
    .fv_data      (fv_data),
    .fv_valid     (fv_valid),
    .fv_ready     (fv_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .axil_aclk    (axil_aclk),
    .axil_aresetn (axil_aresetn),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (8'd0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo)
  );

  int    cycle = 0;
  int    errors = 0;
  int    checks = 0;
  string phase = "reset";

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s cycle %0d: %s", phase, cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Gate edges
  // ---------------------------------------------------------------------------

  // Each gated clock is high while clk is high exactly when its gate passed
  // the edge. The three gates pass an edge exactly when release 2.0's engine
  // enable is set (a search in flight and no MBIST run), and every edge in
  // the core reset and in scan shift.
  localparam string GATE_NAMES [3] = '{"window", "lane", "tracker"};

  logic [2:0] gated_clocks;
  logic       monitor_on = 1'b0;
  logic       after_shift = 1'b0;
  int         reset_checks = 0;
  int         shift_checks = 0;
  int         capture_checks = 0;
  int         mbist_checks = 0;
  int         open_edges = 0;

  assign gated_clocks = {u_dut.tracker_clk, u_dut.lane_clk, u_dut.window_clk};

  always @(posedge clk) begin
    logic wanted;
    logic in_reset;
    logic shift;
    logic in_mbist;

    if (monitor_on) begin
      in_reset = ~u_dut.core_rst_n;
      shift    = scan_en;
      in_mbist = u_dut.mbist_run;
      wanted   = u_dut.pipeline_busy & ~u_dut.mbist_run;
      #1;
      checks++;
      if ($isunknown(gated_clocks)) begin
        fail($sformatf("gated clock unknown: %b", gated_clocks));
      end else if (in_reset === 1'b1) begin
        reset_checks++;
        if (gated_clocks != 3'b111) begin
          fail($sformatf("engine gates closed in reset: %b", gated_clocks));
        end
      end else if (shift === 1'b1) begin
        shift_checks++;
        if (gated_clocks != 3'b111) begin
          fail($sformatf("engine gates closed in scan shift: %b", gated_clocks));
        end
      end else begin
        capture_checks += int'(after_shift);
        mbist_checks   += int'(in_mbist === 1'b1);
        open_edges     += int'(wanted === 1'b1);
        for (int g = 0; g < 3; g++) begin
          if (gated_clocks[g] !== wanted) begin
            fail($sformatf("%s gate %s, release 2.0 %s (search in flight %b, MBIST run %b)", GATE_NAMES[g],
                           gated_clocks[g] ? "passed the edge" : "closed", wanted ? "passes" : "closes",
                           u_dut.pipeline_busy, in_mbist));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  // Both sources offer from the first cycle after a reset and start the
  // frame again there
  int cur_index;
  int ref_index;

  always @(posedge clk or negedge rst_n) begin
    int next;
    if (!rst_n) begin
      cur_index  <= 0;
      cur_tvalid <= 1'b0;
    end else begin
      next = cur_index + int'(cur_tvalid && cur_tready);
      cur_index  <= next;
      cur_tvalid <= next < cur_total;
      cur_tdata  <= cur_words[next % MAX_CUR];
      cur_tlast  <= (next % 32) == 31;
      cur_tuser  <= next == 0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    int next;
    if (!rst_n) begin
      ref_index  <= 0;
      ref_tvalid <= 1'b0;
    end else begin
      next = ref_index + int'(ref_tvalid && ref_tready);
      ref_index  <= next;
      ref_tvalid <= next < ref_total;
      ref_tdata  <= ref_words[next % MAX_REF];
      ref_tlast  <= (next % 64) == 63;
      ref_tuser  <= next == 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Results and final vectors
  // ---------------------------------------------------------------------------

  // Transfer fv_held_index is held back while fv_held is set, so that the
  // correction waits for it and the next search waits for the correction
  int   results;
  int   result_errors = 0;
  int   result_cycle [MAX_MB];
  int   fv_index;
  logic fv_held = 1'b0;
  int   fv_held_index = -1;

  always @(posedge clk) begin
    res_ready <= 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results <= 0;
    end else if (res_valid && res_ready) begin
      if (results >= mb_total) begin
        result_errors++;
        fail($sformatf("result %0d beyond the frame", results));
      end else if (res_data !== res_words[results]) begin
        result_errors++;
        fail($sformatf("result %0d %032h, expected %032h", results, res_data, res_words[results]));
      end
      result_cycle[results % MAX_MB] <= cycle;
      results <= results + 1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    int next;
    if (!rst_n) begin
      fv_index <= 0;
      fv_valid <= 1'b0;
    end else begin
      next = fv_index + int'(fv_valid && fv_ready);
      fv_index <= next;
      fv_valid <= next < results && cycle + 1 >= result_cycle[next % MAX_MB] + FV_DELAY
                  && !(fv_held && next == fv_held_index);
      fv_data  <= fv_words[next % MAX_MB];
    end
  end

  // ---------------------------------------------------------------------------
  // Events seen
  // ---------------------------------------------------------------------------

  // A hand-over waits in the load state while the correction waits for the
  // held transfer, with the engine gates closed, and follows the correction's
  // result at once when the transfer comes.
  int load_waits = 0;
  int longest_load_wait = 0;
  int back_to_back = 0;
  int since_result = 100;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && monitor_on) begin
      since_result = (res_valid === 1'b1 && res_ready === 1'b1) ? 0 : since_result + 1;
      if (u_dut.load_valid === 1'b1 && u_dut.load_ready === 1'b0) begin
        load_waits++;
        if (load_waits > longest_load_wait) begin
          longest_load_wait = load_waits;
        end
      end else begin
        if (u_dut.load_fire === 1'b1 && since_result <= 1 && load_waits >= 40) begin
          back_to_back++;
        end
        load_waits = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    @(posedge axil_aclk);
    axil_awaddr  <= address;
    axil_wdata   <= value;
    axil_wstrb   <= 4'hF;
    axil_awvalid <= 1'b1;
    axil_wvalid  <= 1'b1;
    axil_bready  <= 1'b1;
    fork
      begin
        do @(posedge axil_aclk); while (!axil_awready);
        axil_awvalid <= 1'b0;
      end
      begin
        do @(posedge axil_aclk); while (!axil_wready);
        axil_wvalid <= 1'b0;
      end
    join
    while (!axil_bvalid) begin
      @(posedge axil_aclk);
    end
    @(posedge axil_aclk);
    axil_bready <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // JTAG host
  // ---------------------------------------------------------------------------

  // TMS and TDI change after the falling edge of TCK
  task automatic move(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic request_mbist();
    move(1'b0, 1'b0);
    move(1'b1, 1'b0);
    move(1'b1, 1'b0);
    move(1'b0, 1'b0);
    move(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      move(i == 3, IR_MBIST_CTRL[i]);
    end
    move(1'b1, 1'b0);
    move(1'b0, 1'b0);
    move(1'b1, 1'b0);
    move(1'b0, 1'b0);
    move(1'b0, 1'b0);
    move(1'b1, 1'b1);
    move(1'b1, 1'b0);
    move(1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  task automatic wait_for(input string what, ref int count, input int target);
    int waited;
    waited = 0;
    while (count < target) begin
      @(posedge clk);
      waited++;
      if (waited > WATCHDOG * (mb_total + 1)) begin
        $display("BENCH FAIL %s: %s at %0d of %0d", phase, what, count, target);
        $finish;
      end
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;

    // Resets fall after time zero, so that every reset input sees an edge
    #1;
    rst_n        = 1'b0;
    axil_aresetn = 1'b0;
    trst_n       = 1'b0;
    repeat (2) @(posedge clk);
    monitor_on <= 1'b1;
    repeat (8) @(posedge clk);
    rst_n        <= 1'b1;
    axil_aresetn <= 1'b1;
    trst_n       <= 1'b1;

    // The configuration stays in the register file through every core reset
    register_write(8'h08, cfg_words[1]);
    register_write(8'h0C, cfg_words[2]);
    register_write(8'h04, 32'd1);

    // The frame with a late transfer: transfer 0 is held, so that the
    // correction of macroblock 1 waits for it and the search of macroblock 2,
    // which needs no final vectors, waits for the correction. The hand-over
    // then follows the correction's result at once.
    phase = "late final vectors";
    fv_held_index = 0;
    fv_held       = 1'b1;
    wait_for("results", results, 1);
    repeat (LATE_HOLD) @(posedge clk);
    fv_held = 1'b0;
    wait_for("results", results, mb_total);
    wait_for("final-vector transfers", fv_index, mb_total);
    repeat (20) @(posedge clk);

    // MBIST with the engine idle, ended by the core reset, and the frame
    // again from the first cycle after it
    phase = "MBIST";
    request_mbist();
    wait (u_dut.mbist_run === 1'b1);
    wait (u_dut.mbist_done === 1'b1);
    repeat (20) @(posedge clk);
    core_reset();
    phase = "after MBIST";
    wait_for("results", results, mb_total);
    wait_for("final-vector transfers", fv_index, mb_total);
    repeat (20) @(posedge clk);

    // Core reset in mid-search, and the frame again
    phase = "reset in mid-search";
    core_reset();
    wait (u_dut.pipeline_busy === 1'b1);
    repeat (300) @(posedge clk);
    core_reset();
    wait_for("results", results, mb_total);
    wait_for("final-vector transfers", fv_index, mb_total);
    repeat (20) @(posedge clk);

    // Scan shift with the engine idle, a capture, and the resets after it.
    // A shift replaces every register of the chains, the register file's
    // bytes included, so the register file is reset and written again.
    phase = "scan";
    @(posedge clk);
    scan_en     <= 1'b1;
    after_shift <= 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk);
    scan_en <= 1'b0;
    repeat (4) @(posedge clk);
    after_shift <= 1'b0;
    @(posedge clk);
    rst_n        <= 1'b0;
    axil_aresetn <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n        <= 1'b1;
    axil_aresetn <= 1'b1;
    register_write(8'h08, cfg_words[1]);
    register_write(8'h0C, cfg_words[2]);
    register_write(8'h04, 32'd1);
    phase = "after scan";
    wait_for("results", results, mb_total);
    wait_for("final-vector transfers", fv_index, mb_total);
    repeat (20) @(posedge clk);

    monitor_on <= 1'b0;
    @(posedge clk);
    phase = "end";
    $display("%0d edges checked, %0d in reset, %0d in scan shift, %0d in capture, %0d in the MBIST run",
             checks, reset_checks, shift_checks, capture_checks, mbist_checks);
    $display("%0d edges with a search in flight, longest hand-over wait %0d cycles, %0d back-to-back",
             open_edges, longest_load_wait, back_to_back);
    $display("%0d results differ from the case", result_errors);
    if (reset_checks == 0 || shift_checks == 0 || capture_checks == 0 || mbist_checks == 0) begin
      fail("no edge checked in reset, scan shift, capture or the MBIST run");
    end
    if (longest_load_wait < 40 || back_to_back == 0) begin
      fail("no hand-over waited for the correction, or none followed its result");
    end
    if (u_dut.cur_err !== 1'b0 || u_dut.ref_err !== 1'b0) begin
      fail($sformatf("framing error: cur_err %b ref_err %b", u_dut.cur_err, u_dut.ref_err));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL engine_gate");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL engine_gate");
    $finish;
  end

endmodule
