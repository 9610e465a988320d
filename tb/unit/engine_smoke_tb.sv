// =============================================================================
// engine_smoke_tb.sv
// Top-level smoke run of one case folder
// =============================================================================

`timescale 1ns / 1ps

module engine_smoke_tb;

  import leros_ime_pkg::*;

  localparam int MAX_FRAMES    = 16;
  localparam int MAX_MB        = 1024;
  localparam int MAX_CUR       = 32 * MAX_MB;
  localparam int MAX_REF       = 64 * 4096;
  localparam int FV_DELAY      = 6;
  localparam int MB_WATCHDOG   = 4000;

  // ---------------------------------------------------------------------------
  // Case
  // ---------------------------------------------------------------------------

  string        case_dir;
  int           stall_percent = 0;
  logic [31:0]  cfg_words [1 + 3*MAX_FRAMES];
  logic [63:0]  cur_words [MAX_CUR];
  logic [63:0]  ref_words [MAX_REF];
  logic [63:0]  fv_words  [MAX_MB];
  logic [127:0] res_words [MAX_MB];

  int frame_count;
  int frame_width    [MAX_FRAMES];
  int frame_height   [MAX_FRAMES];
  int frame_first_mb [MAX_FRAMES + 1];
  int mb_total;
  int cur_total;
  int ref_total;
  bit mb_starts_frame    [MAX_MB];
  bit mb_ends_row        [MAX_MB];
  bit strip_starts_frame [MAX_REF / 64];

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    void'($value$plusargs("stall=%d", stall_percent));
    $readmemh({case_dir, "/cfg.hex"}, cfg_words);
    $readmemh({case_dir, "/cur.hex"}, cur_words);
    $readmemh({case_dir, "/ref.hex"}, ref_words);
    $readmemh({case_dir, "/fv.hex"}, fv_words);
    $readmemh({case_dir, "/res.hex"}, res_words);

    frame_count = int'(cfg_words[0]);
    mb_total    = 0;
    ref_total   = 0;
    for (int f = 0; f < frame_count; f++) begin
      int strips;
      frame_width[f]    = int'(cfg_words[1 + 3*f][7:0]) + 1;
      frame_height[f]   = int'(cfg_words[1 + 3*f][15:8]) + 1;
      frame_first_mb[f] = mb_total;
      strips = (frame_width[f] + 2) * frame_height[f];
      strip_starts_frame[ref_total / 64] = 1'b1;
      for (int k = 0; k < frame_width[f] * frame_height[f]; k++) begin
        mb_starts_frame[mb_total + k] = (k == 0);
        mb_ends_row[mb_total + k]     = (k % frame_width[f]) == frame_width[f] - 1;
      end
      mb_total  += frame_width[f] * frame_height[f];
      ref_total += 64 * strips;
    end
    frame_first_mb[frame_count] = mb_total;
    cur_total = 32 * mb_total;
    $display("case %s: %0d frames, %0d macroblocks, LANES %0d", case_dir, frame_count, mb_total, LANES);
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axil_aresetn = 1'b1;
  logic         trst_n = 1'b1;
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
  logic [7:0]   axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic         tdo;
  logic [15:0]  scan_out;

  always #3.75 clk = ~clk;

  leros_ime u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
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
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .tck          (1'b0),
    .trst_n       (trst_n),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo)
  );

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  int cur_index;
  int ref_index;

  // With +stall=P a valid or ready is withheld in about P percent of cycles
  function automatic bit stall();
    return $urandom_range(99) < stall_percent;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    int next;
    if (!rst_n) begin
      cur_index  <= 0;
      cur_tvalid <= 1'b0;
    end else begin
      next = cur_index + int'(cur_tvalid && cur_tready);
      cur_index  <= next;
      cur_tvalid <= next < cur_total && ((cur_tvalid && !cur_tready) || !stall());
      cur_tdata  <= cur_words[next % MAX_CUR];
      cur_tlast  <= (next % 32) == 31;
      cur_tuser  <= (next % 32) == 0 && mb_starts_frame[(next / 32) % MAX_MB];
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
      ref_tvalid <= next < ref_total && ((ref_tvalid && !ref_tready) || !stall());
      ref_tdata  <= ref_words[next % MAX_REF];
      ref_tlast  <= (next % 64) == 63;
      ref_tuser  <= (next % 64) == 0 && strip_starts_frame[(next / 64) % (MAX_REF / 64)];
    end
  end

  // ---------------------------------------------------------------------------
  // Results and final vectors
  // ---------------------------------------------------------------------------

  int results;
  int result_cycle [MAX_MB];
  int valid_cycle  [MAX_MB];
  int errors;
  int fv_index;
  int fv_cycle [MAX_MB];
  int worst_latency;

  always @(posedge clk) begin
    res_ready <= !stall();
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results       <= 0;
      errors        <= 0;
      worst_latency <= 0;
    end else begin
      if (res_valid && valid_cycle[results] < 0) begin
        valid_cycle[results] = cycle;
        if (results > 0 && !mb_starts_frame[results] && !mb_ends_row[results - 1] && fv_cycle[results - 1] >= 0) begin
          if (cycle - fv_cycle[results - 1] > worst_latency) begin
            worst_latency <= cycle - fv_cycle[results - 1];
          end
        end
      end
      if (res_valid && res_ready) begin
        if (results >= mb_total) begin
          $error("result %0d beyond the case", results);
          errors <= errors + 1;
        end else if (res_data !== res_words[results]) begin
          $error("result %0d (mb %0d,%0d): got %032h expected %032h", results,
                 res_words[results][107:100], res_words[results][115:108], res_data, res_words[results]);
          errors <= errors + 1;
        end
        result_cycle[results] <= cycle;
        results <= results + 1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    int next;
    if (!rst_n) begin
      fv_index <= 0;
      fv_valid <= 1'b0;
    end else begin
      next = fv_index;
      if (fv_valid && fv_ready) begin
        fv_cycle[fv_index] = cycle;
        next = fv_index + 1;
      end
      fv_index <= next;
      fv_valid <= next < results && cycle + 1 >= result_cycle[next % MAX_MB] + FV_DELAY;
      fv_data  <= fv_words[next % MAX_MB];
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  logic [7:0]  lite_address [16];
  logic [31:0] lite_value   [16];
  int          lite_issued = 0;
  int          lite_done = 0;
  logic        aw_pending;
  logic        w_pending;

  always @(posedge axil_aclk or negedge axil_aresetn) begin
    if (!axil_aresetn) begin
      axil_awvalid <= 1'b0;
      axil_wvalid  <= 1'b0;
      axil_bready  <= 1'b0;
      aw_pending   <= 1'b0;
      w_pending    <= 1'b0;
    end else if (!aw_pending && !w_pending && !axil_bready) begin
      if (lite_done < lite_issued) begin
        axil_awaddr  <= lite_address[lite_done % 16];
        axil_wdata   <= lite_value[lite_done % 16];
        axil_wstrb   <= 4'hF;
        axil_awvalid <= 1'b1;
        axil_wvalid  <= 1'b1;
        aw_pending   <= 1'b1;
        w_pending    <= 1'b1;
      end
    end else begin
      if (axil_awvalid && axil_awready) begin
        axil_awvalid <= 1'b0;
        aw_pending   <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        axil_wvalid <= 1'b0;
        w_pending   <= 1'b0;
      end
      if ((!aw_pending || (axil_awvalid && axil_awready)) && (!w_pending || (axil_wvalid && axil_wready))) begin
        axil_bready <= 1'b1;
      end
      if (axil_bready && axil_bvalid) begin
        axil_bready <= 1'b0;
        lite_done   <= lite_done + 1;
      end
    end
  end

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    lite_address[lite_issued % 16] = address;
    lite_value[lite_issued % 16]   = value;
    lite_issued++;
    wait (lite_done == lite_issued);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    for (int k = 0; k < MAX_MB; k++) begin
      valid_cycle[k]  = -1;
      fv_cycle[k]     = -1;
      result_cycle[k] = 0;
    end
    // Resets fall after time zero, so that every reset input sees an edge
    #1;
    rst_n        = 1'b0;
    axil_aresetn = 1'b0;
    trst_n       = 1'b0;
    repeat (10) @(posedge clk);
    rst_n        <= 1'b1;
    axil_aresetn <= 1'b1;
    trst_n       <= 1'b1;

    for (int f = 0; f < frame_count; f++) begin
      register_write(8'h08, cfg_words[1 + 3*f]);
      register_write(8'h0C, cfg_words[2 + 3*f]);
      register_write(8'h04, 32'd1);
      wait (results > frame_first_mb[f]);
      register_write(8'h04, 32'd0);
      wait (results >= frame_first_mb[f + 1]);
    end
    wait (fv_index >= mb_total);
    repeat (20) @(posedge clk);

    if (mb_total > 2) begin
      $display("FIGURE cycles_per_mb %0d",
               (result_cycle[mb_total - 1] - result_cycle[1]) / (mb_total - 2));
    end
    $display("FIGURE correction_latency %0d", worst_latency);
    if (errors == 0 && results == mb_total && !u_dut.cur_err && !u_dut.ref_err) begin
      $display("%0d results", results);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL smoke: %0d errors, %0d of %0d results, cur_err %0d ref_err %0d",
               errors, results, mb_total, u_dut.cur_err, u_dut.ref_err);
    end
    $finish;
  end

  initial begin
    wait (mb_total > 0);
    repeat ((mb_total + 4) * MB_WATCHDOG) @(posedge clk);
    $display("BENCH FAIL smoke: watchdog at cycle %0d: %0d of %0d results, fv %0d", cycle, results, mb_total, fv_index);
    $finish;
  end

endmodule
