// =============================================================================
// leros_ime_tb.sv
// Self-checking top-level testbench of the engine
// =============================================================================

module leros_ime_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import leros_ime_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int          MAX_FRAMES    = 16;
  localparam int          MAX_STRIPS    = 512;
  localparam int          MAX_RESULTS   = 4096;
  localparam realtime     SKEW          = 1ns;

  // ---------------------------------------------------------------------------
  // Ports of the engine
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

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------

  leros_ime dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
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
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n)
  );

  // ---------------------------------------------------------------------------
  // Testbench components
  // ---------------------------------------------------------------------------

  logic        restart;
  logic        quiet;
  logic        armed;
  logic        lite_armed;
  logic        mbist_hold;
  logic [31:0] cur_limit;
  logic [31:0] ref_limit;
  logic [31:0] cur_sent;
  logic [31:0] ref_sent;
  logic [31:0] fv_sent;
  logic [31:0] received;
  logic [31:0] axil_accesses;
  logic [31:0] tap_steps;
  int          cur_errors;
  int          ref_errors;
  int          fv_errors;
  int          checker_errors;
  int          axil_errors;
  int          tap_errors;

  assign restart = !rst_n;
  assign quiet   = (armed && !rst_n) || mbist_hold;

  stream_source #(.BEATS(32), .CAPACITY(16384)) u_cur (
    .clk        (clk),
    .restart    (restart),
    .quiet      (quiet),
    .unit_limit (cur_limit),
    .tdata      (cur_tdata),
    .tvalid     (cur_tvalid),
    .tready     (cur_tready),
    .tlast      (cur_tlast),
    .tuser      (cur_tuser),
    .units_sent (cur_sent),
    .errors     (cur_errors)
  );

  stream_source #(.BEATS(64), .CAPACITY(32768)) u_ref (
    .clk        (clk),
    .restart    (restart),
    .quiet      (quiet),
    .unit_limit (ref_limit),
    .tdata      (ref_tdata),
    .tvalid     (ref_tvalid),
    .tready     (ref_tready),
    .tlast      (ref_tlast),
    .tuser      (ref_tuser),
    .units_sent (ref_sent),
    .errors     (ref_errors)
  );

  fv_responder #(.CAPACITY(MAX_RESULTS)) u_fv (
    .clk       (clk),
    .restart   (restart),
    .quiet     (quiet),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .fv_data   (fv_data),
    .fv_valid  (fv_valid),
    .fv_ready  (fv_ready),
    .sent      (fv_sent),
    .errors    (fv_errors)
  );

  result_checker #(.CAPACITY(MAX_RESULTS)) u_checker (
    .clk       (clk),
    .restart   (restart),
    .quiet     (quiet),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .fv_valid  (fv_valid),
    .fv_ready  (fv_ready),
    .received  (received),
    .errors    (checker_errors)
  );

  axil_master u_axil (
    .clk          (clk),
    .armed        (lite_armed),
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
    .errors       (axil_errors),
    .accesses     (axil_accesses)
  );

  tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo),
    .errors (tap_errors),
    .steps  (tap_steps)
  );

  watchdog u_watchdog (
    .clk      (clk),
    .progress (cur_sent + ref_sent + fv_sent + received + axil_accesses + tap_steps)
  );

  // ---------------------------------------------------------------------------
  // Case description
  // ---------------------------------------------------------------------------

  logic [31:0] config_words [0:3*MAX_FRAMES];
  string       case_name;
  int          frame_count;
  int          frame_register [MAX_FRAMES];
  int          frame_lambda   [MAX_FRAMES];
  int          frame_width    [MAX_FRAMES];
  int          frame_height   [MAX_FRAMES];
  int          frame_mbs      [MAX_FRAMES];
  int          frame_first_mb [MAX_FRAMES];
  int          frame_first_strip [MAX_FRAMES];
  int          case_mbs;
  int          case_strips;
  int          strip_need [MAX_STRIPS];
  int          passes;
  bit          pass_late  [4];
  int          pass_delay [4];

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string       test_name;
  int          errors;
  longint      cycle;
  longint      result_cycle [MAX_RESULTS];
  int          results_seen;
  int          lite_edges;
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_frame;
  logic [31:0] shadow_lambda;
  int          lanes;
  int          rows;
  logic [31:0] params_read;
  int          layout_revision;
  string       cases_root;
  int          idle_check;
  int          idle_changes;
  bit          idle_first_change;
  int          strip_cap;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH FAIL %s: %s at %0t", test_name, message, $time);
    end
  endfunction

  // The resets fall just after time 0, so that every asynchronous reset sees
  // an edge whatever state the netlist starts from
  initial begin
    rst_n         = 1'b1;
    axil_aresetn  = 1'b1;
    #(SKEW);
    rst_n         = 1'b0;
    axil_aresetn  = 1'b0;
  end

  initial begin
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    armed         = 1'b0;
    lite_armed    = 1'b0;
    mbist_hold    = 1'b0;
    cur_limit     = '0;
    ref_limit     = '0;
    errors        = 0;
    cycle         = 0;
    results_seen  = 0;
    lite_edges    = 0;
    frame_count   = 0;
    case_mbs      = 0;
    case_strips   = 0;
    passes        = 1;
    shadow_ctrl   = '0;
    shadow_frame  = FRAME_RESET;
    shadow_lambda = LAMBDA_RESET;
    lanes         = 0;
    rows          = 0;
    params_read   = '0;
    idle_check    = 0;
    idle_changes  = 0;
    idle_first_change = 1'b0;
    strip_cap     = 0;
    for (int i = 0; i < 4; i++) begin
      pass_late[i]  = 1'b0;
      pass_delay[i] = 0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == 2) begin
      armed = 1'b1;
    end
  end

  always @(posedge axil_aclk) begin
    lite_edges = lite_edges + 1;
  end

  // ---------------------------------------------------------------------------
  // Strip release
  // ---------------------------------------------------------------------------

  // In a late pass, the strip that macroblock m needs first is sent only once
  // result m-2 has been taken and the pass delay has run, so it is written
  // while the search of macroblock m-1 reads the strips beside it.
  function automatic bit strip_released(input int unit);
    int pass;
    int needed;

    pass   = unit / case_strips;
    needed = pass * case_mbs + strip_need[unit % case_strips];
    if (pass >= $size(pass_late) || !pass_late[pass] || needed <= 1) begin
      return 1'b1;
    end
    if (results_seen < needed - 1) begin
      return 1'b0;
    end
    return cycle >= result_cycle[(needed - 2) % MAX_RESULTS] + pass_delay[pass];
  endfunction

  always @(negedge clk) begin
    if (restart) begin
      results_seen = 0;
      ref_limit    = '0;
    end else begin
      if (int'(received) > results_seen) begin
        result_cycle[results_seen % MAX_RESULTS] = cycle;
        results_seen = int'(received);
      end
      while (case_strips > 0 && int'(ref_limit) < strip_cap && strip_released(int'(ref_limit))) begin
        ref_limit = ref_limit + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame change with the next configuration written early
  // ---------------------------------------------------------------------------

  // The registers take the next frame's FRAME and LAMBDA while early_frame
  // runs. The transfer that corrects its last macroblock is held until the
  // next frame's first search can run, which copies the new values, so the
  // recost must still use the old lambda. The row-end transfer of the last
  // macroblock must then be taken as a row end, under the old width.
  int     early_frame;
  int     early_last;
  bit     early_written;
  bit     early_recost_seen;
  bit     early_row_end_seen;
  longint early_offer_cycle;
  int     early_units_sent [2];
  int     early_row_end_wait;

  initial begin
    early_frame        = -1;
    early_last         = -1;
    early_written      = 1'b0;
    early_recost_seen  = 1'b0;
    early_row_end_seen = 1'b0;
    early_offer_cycle  = 0;
    early_units_sent   = '{0, 0};
    early_row_end_wait = 0;
  end

  always @(negedge clk) begin
    if (early_frame >= 0 && !restart) begin
      if (fv_valid && int'(fv_sent) == early_last && early_offer_cycle == 0) begin
        early_offer_cycle = cycle;
      end
      if (fv_valid && fv_ready && int'(fv_sent) == early_last - 1) begin
        early_recost_seen   = 1'b1;
        early_units_sent[0] = int'(cur_sent);
        early_units_sent[1] = int'(ref_sent);
        if (!early_written || int'(cur_sent) < early_last + 2 ||
            int'(ref_sent) < global_first_strip(early_frame + 1) + 3) begin
          fail($sformatf("transfer %0d was taken before the search of frame %0d could start",
                         early_last - 1, early_frame + 1));
        end
      end
      if (fv_valid && fv_ready && int'(fv_sent) == early_last) begin
        early_row_end_seen = 1'b1;
        early_row_end_wait = int'(cycle - early_offer_cycle);
        if (cycle - early_offer_cycle > 4) begin
          fail($sformatf("row-end transfer %0d waited %0d cycles after the frame change",
                         early_last, cycle - early_offer_cycle));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream beats offered during an MBIST hold
  // ---------------------------------------------------------------------------

  int cur_offered_in_hold;
  int ref_offered_in_hold;

  initial begin
    cur_offered_in_hold = 0;
    ref_offered_in_hold = 0;
  end

  always @(negedge clk) begin
    if (mbist_hold && rst_n) begin
      cur_offered_in_hold = cur_offered_in_hold + int'(cur_tvalid);
      ref_offered_in_hold = ref_offered_in_hold + int'(ref_tvalid);
    end
  end

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------

  function automatic int global_first_mb(input int frame);
    return (frame / frame_count) * case_mbs + frame_first_mb[frame % frame_count];
  endfunction

  function automatic int global_first_strip(input int frame);
    return (frame / frame_count) * case_strips + frame_first_strip[frame % frame_count];
  endfunction

  function automatic bit same_config(input int first, input int second);
    return frame_register[first % frame_count] == frame_register[second % frame_count] &&
           frame_lambda[first % frame_count] == frame_lambda[second % frame_count];
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    strip;

    case_name = name;
    folder    = {cases_root, "/", name, "/"};
    for (int i = 0; i <= 3 * MAX_FRAMES; i++) begin
      config_words[i] = '1;
    end
    $readmemh({folder, "cfg.hex"}, config_words);
    if (config_words[0] == '1 || config_words[0] == 0 || config_words[0] > MAX_FRAMES) begin
      fail($sformatf("case %s has no readable frame list", name));
      conclude();
    end

    frame_count = int'(config_words[0]);
    case_mbs    = 0;
    case_strips = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_register[f]    = int'(config_words[1 + 3 * f]);
      frame_lambda[f]      = int'(config_words[2 + 3 * f]);
      frame_mbs[f]         = int'(config_words[3 + 3 * f]);
      frame_width[f]       = (frame_register[f] & 'hff) + 1;
      frame_height[f]      = ((frame_register[f] >> 8) & 'hff) + 1;
      frame_first_mb[f]    = case_mbs;
      frame_first_strip[f] = case_strips;
      if (frame_width[f] * frame_height[f] != frame_mbs[f]) begin
        fail($sformatf("case %s frame %0d: %0d macroblocks for a %0dx%0d frame",
                       name, f, frame_mbs[f], frame_width[f], frame_height[f]));
      end
      for (int r = 0; r < frame_height[f]; r++) begin
        for (int j = 0; j < frame_width[f] + 2; j++) begin
          strip = case_strips + r * (frame_width[f] + 2) + j;
          if (strip < MAX_STRIPS) begin
            strip_need[strip] = case_mbs + r * frame_width[f] + (j <= 2 ? 0 : j - 2);
          end
        end
      end
      case_mbs    = case_mbs + frame_mbs[f];
      case_strips = case_strips + (frame_width[f] + 2) * frame_height[f];
    end
    if (case_strips > MAX_STRIPS || case_mbs > MAX_RESULTS) begin
      fail($sformatf("case %s is larger than the testbench holds", name));
    end

    u_cur.load("cur", {folder, "cur.hex"}, case_mbs);
    u_ref.load("ref", {folder, "ref.hex"}, case_strips);
    u_fv.load({folder, "fv.hex"}, case_mbs);
    u_checker.load({folder, "res.hex"}, case_mbs, frame_count);
    set_passes(1);
    $display("case %s: %0d frames, %0d macroblocks, %0d strips", name, frame_count, case_mbs, case_strips);
  endtask

  task automatic keep_frames(input int count);
    frame_count = count;
    case_mbs    = frame_first_mb[count - 1] + frame_mbs[count - 1];
    case_strips = frame_first_strip[count - 1] + (frame_width[count - 1] + 2) * frame_height[count - 1];
    u_cur.case_units     = case_mbs;
    u_ref.case_units     = case_strips;
    u_fv.case_count      = case_mbs;
    u_checker.case_count  = case_mbs;
    u_checker.case_frames = count;
    set_passes(1);
    $display("case %s cut to %0d frames, %0d macroblocks", case_name, count, case_mbs);
  endtask

  // The case is sent several times back to back
  task automatic set_passes(input int count);
    passes = count;
    u_cur.repeats     = count;
    u_ref.repeats     = count;
    u_fv.repeats      = count;
    u_checker.repeats = count;
    u_fv.clear_frame_ends();
    for (int p = 0; p < count; p++) begin
      for (int f = 0; f < frame_count; f++) begin
        u_cur.mark_frame(frame_first_mb[f]);
        u_ref.mark_frame(frame_first_strip[f]);
        if (p > 0 || f > 0) begin
          u_fv.mark_frame_end(p * case_mbs + frame_first_mb[f] - 1);
        end
      end
    end
    cur_limit = case_mbs * count;
    strip_cap = case_strips * count;
  endtask

  function automatic int total_results();
    return case_mbs * passes;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset sequencing
  // ---------------------------------------------------------------------------

  task automatic set_core_reset(input logic level);
    @(posedge clk);
    #(SKEW);
    rst_n = level;
  endtask

  task automatic set_lite_reset(input logic level);
    @(posedge clk);
    #(SKEW);
    axil_aresetn = level;
  endtask

  task automatic set_both_resets(input logic level);
    @(posedge clk);
    #(SKEW);
    rst_n        = level;
    axil_aresetn = level;
  endtask

  // axil_aclk restarts within two core cycles of either reset release. The
  // release comes just after a clk edge, so the third edge is the limit.
  task automatic expect_lite_clock(input bit running, input string when);
    int   edges;
    int   wait_cycles;
    logic level;

    edges       = lite_edges;
    level       = axil_aclk;
    wait_cycles = 0;
    while (running && axil_aclk === level && wait_cycles < 10) begin
      @(posedge clk);
      #(SKEW);
      wait_cycles = wait_cycles + 1;
    end
    if (running && wait_cycles > 3) begin
      fail($sformatf("axil_aclk restarted %0d cycles %s", wait_cycles, when));
    end
    repeat (10) @(posedge clk);
    if (running && lite_edges - edges < 4) begin
      fail($sformatf("axil_aclk gave %0d edges in 10 cycles %s", lite_edges - edges, when));
    end
    if (!running && (lite_edges != edges || axil_aclk !== level)) begin
      fail($sformatf("axil_aclk toggled %s", when));
    end
  endtask

  // The register file is judged in reset only from here on, because from a
  // random start its reset cannot act while both resets stop lite_clk
  task automatic start_up();
    repeat (8) @(posedge clk);
    u_tap.release_trst();
    set_both_resets(1'b1);
    repeat (3) @(posedge axil_aclk);
    lite_armed = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    u_axil.write(address, data);
    case (address)
      REG_CTRL:   shadow_ctrl   = data & CTRL_MASK;
      REG_FRAME:  shadow_frame  = data & FRAME_MASK;
      REG_LAMBDA: shadow_lambda = data & LAMBDA_MASK;
      default: ;
    endcase
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    u_axil.read(address, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string what);
    u_axil.expect_read(address, want, what);
  endtask

  task automatic expect_configuration(input string when);
    expect_register(REG_CTRL,   shadow_ctrl,   {"CTRL ", when});
    expect_register(REG_FRAME,  shadow_frame,  {"FRAME ", when});
    expect_register(REG_LAMBDA, shadow_lambda, {"LAMBDA ", when});
  endtask

  task automatic program_frame(input int frame);
    write_register(REG_FRAME,  frame_register[frame % frame_count]);
    write_register(REG_LAMBDA, frame_lambda[frame % frame_count]);
    write_register(REG_CTRL,   32'd1);
  endtask

  // STATUS bits: 0 busy, 1 cur_err, 2 ref_err, 3 mbist_active
  task automatic expect_status(input logic [3:0] want, input logic [3:0] mask, input string when);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if ((status[3:0] & mask) !== (want & mask) || status[31:4] !== '0) begin
      fail($sformatf("STATUS 0x%08h %s, expected bits %b under mask %b", status, when, want, mask));
    end
  endtask

  task automatic read_parameters();
    logic [31:0] params;
    int          groups;
    read_register(REG_PARAMS, params);
    params_read = params;
    lanes       = int'(params[7:0]);
    rows        = int'(params[15:8]);
    groups      = lanes > 0 ? (32 + lanes - 1) / lanes : 0;
    if (lanes < 6 || lanes > 10 || params[31:24] != '0) begin
      fail($sformatf("PARAMS 0x%08h gives %0d lanes", params, lanes));
    end else if (rows != ((64 / groups) < 16 ? 64 / groups : 16)) begin
      fail($sformatf("PARAMS gives %0d candidate rows for %0d lanes", rows, lanes));
    end
    if (int'(params[23:16]) != layout_revision) begin
      fail($sformatf("PARAMS 0x%08h gives layout revision %0d, expected %0d", params, params[23:16], layout_revision));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  // A new configuration is written after the last result of a frame, with
  // CTRL.enable cleared once the frame's first search has copied the old one.
  // With idle_check set, no result may follow while enable stays low. After
  // early_frame the next configuration is written as soon as that frame's
  // first search has copied its own, and enable stays high.
  task automatic frame_sequence();
    for (int f = 0; f < frame_count * passes - 1; f++) begin
      if (!same_config(f, f + 1)) begin
        wait (int'(received) >= global_first_mb(f) + 1);
        if (f == early_frame) begin
          program_frame(f + 1);
          early_written = 1'b1;
        end else begin
          write_register(REG_CTRL, 32'd0);
          wait (int'(received) >= global_first_mb(f + 1));
          if (idle_check > 0) begin
            repeat (idle_check) @(posedge clk);
            if (int'(received) != global_first_mb(f + 1)) begin
              fail($sformatf("frame %0d started with CTRL.enable low", f + 1));
            end
            idle_changes      = idle_changes + 1;
            idle_first_change = idle_first_change | (f == 0);
          end
          program_frame(f + 1);
        end
      end
    end
  endtask

  task automatic wait_done();
    wait (int'(received) >= total_results() && int'(fv_sent) >= total_results());
    repeat (20) @(posedge clk);
  endtask

  task automatic run_traffic();
    fork
      frame_sequence();
      wait_done();
    join
  endtask

  task automatic expect_idle(input string when);
    expect_status(4'b0000, 4'b1111, when);
    expect_register(REG_MB_COUNT, total_results(), {"MB_COUNT ", when});
  endtask

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  task automatic register_file_checks();
    logic [31:0] data;

    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after reset");
    expect_register(REG_FRAME, FRAME_RESET, "FRAME after reset");
    expect_register(REG_LAMBDA, LAMBDA_RESET, "LAMBDA after reset");
    read_parameters();

    // Byte strobes
    u_axil.write(REG_FRAME, 32'hFFFF_1234, 4'b0001);
    expect_register(REG_FRAME, (FRAME_RESET & 32'hFFFF_FF00) | 32'h34, "FRAME after a low-byte write");
    u_axil.write(REG_FRAME, 32'hFFFF_5678, 4'b0010);
    expect_register(REG_FRAME, 32'h0000_5634, "FRAME after a second-byte write");
    u_axil.write(REG_FRAME, 32'hFFFF_FFFF, 4'b1100);
    expect_register(REG_FRAME, 32'h0000_5634, "FRAME after an upper-half write");
    u_axil.write(REG_LAMBDA, 32'hFFFF_FF9C, 4'b1111);
    expect_register(REG_LAMBDA, 32'h0000_009C, "LAMBDA after a full write");

    // Address and data in either order
    u_axil.write(REG_LAMBDA, 32'h0000_0021, 4'hf, ADDRESS_FIRST);
    expect_register(REG_LAMBDA, 32'h0000_0021, "LAMBDA written address first");
    u_axil.write(REG_FRAME, 32'h0000_0A0B, 4'hf, DATA_FIRST);
    expect_register(REG_FRAME, 32'h0000_0A0B, "FRAME written data first");

    // Read-only and unused addresses
    u_axil.write(REG_ID, 32'h0, 4'hf);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    u_axil.write(REG_PARAMS, 32'h0, 4'hf);
    read_register(REG_PARAMS, data);
    if (data !== params_read) begin
      fail($sformatf("PARAMS changed by a write from 0x%08h to 0x%08h", params_read, data));
    end
    u_axil.write(REG_MB_COUNT, 32'h1234_5678, 4'hf);
    expect_register(REG_MB_COUNT, 32'd0, "MB_COUNT after a write");
    u_axil.write(8'h1C, 32'hFFFF_FFFF, 4'hf);
    expect_register(8'h1C, 32'd0, "unused address 0x1C");
    expect_register(8'h80, 32'd0, "unused address 0x80");
    expect_register(8'hFC, 32'd0, "unused address 0xFC");
    u_axil.write(8'h4C, 32'hFFFF_FFFF, 4'hf);
    expect_register(REG_LAMBDA, 32'h0000_0021, "LAMBDA after a write to an unused address");

    // Address bits 1:0 are ignored
    u_axil.write(REG_LAMBDA | 8'h2, 32'h0000_0065, 4'hf);
    expect_register(REG_LAMBDA | 8'h3, 32'h0000_0065, "LAMBDA through byte address 0x0F");
    expect_register(REG_ID | 8'h1, ID_VALUE, "ID through byte address 0x01");

    // Read beside a write of one register
    u_axil.read_during_write(REG_LAMBDA, 32'h0000_0077, 32'h0000_0065, 32'h0000_0077);
    expect_register(REG_LAMBDA, 32'h0000_0077, "LAMBDA after the read beside a write");

    write_register(REG_FRAME, FRAME_RESET);
    write_register(REG_LAMBDA, LAMBDA_RESET);
    write_register(REG_CTRL, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // TAP and MBIST
  // ---------------------------------------------------------------------------

  task automatic expect_bypass(input string when);
    logic [127:0] data_out;
    u_tap.scan_dr(12, 128'hB5D, data_out);
    if (data_out[11:0] !== 12'h6BA) begin
      fail($sformatf("bypass %s returned %03h, expected 6ba", when, data_out[11:0]));
    end
  endtask

  task automatic expect_idcode(input string when);
    logic [127:0] data_out;
    u_tap.scan_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s read 0x%08h", when, data_out[31:0]));
    end
  endtask

  task automatic request_mbist();
    logic [127:0] data_out;
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.scan_dr(1, 128'd1, data_out);
  endtask

  task automatic read_mbist_status(output logic [127:0] status);
    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.scan_dr(128, '0, status);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    logic [31:0] status;

    load_case("workload");
    u_fv.set_delay(2, 4);
    start_up();
    program_frame(0);
    fork
      run_traffic();
      begin
        wait (int'(received) >= 2);
        read_register(REG_STATUS, status);
        if (!status[0]) begin
          fail("STATUS.busy low while searches run");
        end
      end
    join
    expect_idle("at the end");
    if (int'(received) > 1) begin
      $display("FIGURE cycles_per_mb %0d",
               (u_checker.last_cycle - u_checker.first_cycle + (received - 1) / 2) / (received - 1));
    end
  endtask

  task automatic run_widths();
    load_case("widths");
    u_fv.set_delay(24, 24);
    start_up();
    program_frame(0);
    run_traffic();
    expect_idle("at the end");
  endtask

  task automatic run_wide();
    load_case("wide");
    u_fv.set_delay(2, 4);
    u_watchdog.set_limits(20000, 600000);
    start_up();
    program_frame(0);
    run_traffic();
    expect_idle("at the end");
  endtask

  task automatic run_backpressure();
    load_case("workload");
    u_fv.set_delay(0, 60);
    u_cur.set_gaps(12, 6);
    u_ref.set_gaps(40, 30);
    u_checker.ready_percent = 55;
    start_up();
    program_frame(0);
    run_traffic();
    expect_idle("at the end");
  endtask

  task automatic run_predictors();
    load_case("predictors");
    u_fv.set_delay(2, 4);
    start_up();
    program_frame(0);
    run_traffic();
    expect_idle("at the end");
  endtask

  // The case is sent twice. Every frame change of the first pass clears
  // enable and checks that nothing starts. In the second pass the first
  // change that moves both lambda and the width, after a frame whose last
  // macroblock is corrected, takes the next configuration early instead.
  task automatic run_frames();
    int idle_expected;

    load_case("frames");
    set_passes(2);
    u_fv.set_delay(2, 4);
    u_fv.set_hold(3, 200);
    idle_check = 1500;

    for (int f = 0; f + 1 < frame_count && early_frame < 0; f++) begin
      if (frame_lambda[f] != frame_lambda[f + 1] && frame_width[f] != frame_width[f + 1] && frame_width[f] >= 2) begin
        early_frame = frame_count + f;
        early_last  = global_first_mb(early_frame + 1) - 1;
      end
    end
    if (early_frame < 0) begin
      fail("no frame change of the case moves lambda and the width");
    end
    u_fv.hold_transfer(early_last - 1, 200);

    start_up();
    program_frame(0);
    run_traffic();
    expect_idle("at the end");
    if (early_frame >= 0 && !(early_recost_seen && early_row_end_seen)) begin
      fail($sformatf("the last transfers of frame %0d were not seen", early_frame));
    end else if (early_frame >= 0) begin
      $display("frame %0d to %0d: transfer %0d taken after %0d macroblocks and %0d strips, row-end transfer %0d after %0d cycles",
               early_frame, early_frame + 1, early_last - 1, early_units_sent[0], early_units_sent[1],
               early_last, early_row_end_wait);
    end
    idle_expected = 0;
    for (int f = 0; f < frame_count * passes - 1; f++) begin
      idle_expected = idle_expected + int'(!same_config(f, f + 1) && f != early_frame);
    end
    if (idle_changes != idle_expected || !idle_first_change) begin
      fail($sformatf("enable was held low at %0d of %0d frame changes, frame 0 to 1 %0s",
                     idle_changes, idle_expected, idle_first_change ? "among them" : "not among them"));
    end else begin
      $display("enable held low for %0d cycles at %0d frame changes, frame 0 to 1 among them, and no frame started",
               idle_check, idle_changes);
    end
  endtask

  // Pass 0 sends each strip close to the end of the previous search, pass 1
  // right after the result before it, pass 2 as early as the engine takes it
  task automatic run_strips_late();
    load_case("small");
    set_passes(3);
    pass_late[0]  = 1'b1;
    pass_delay[0] = 850;
    pass_late[1]  = 1'b1;
    pass_delay[1] = 0;
    pass_late[2]  = 1'b0;
    u_fv.set_delay(2, 4);
    start_up();
    program_frame(0);
    run_traffic();
    expect_idle("at the end");
  endtask

  // The traffic before the reset comes from another case, so that a search
  // that reads a neighbour entry or queue slot left from before the reset
  // gives a wrong result. That case is sent twice, and the reset follows the
  // fourth result of its second frame, so a core that kept its frame count
  // would number the new frame 1, and one that kept its final-vector count
  // would not start the second row after the release.
  task automatic run_core_reset();
    localparam int ROW_END_HOLD = 2500;
    int     first_row;
    int     wrong_before;
    longint row_end_cycle;

    load_case("workload");
    if (frame_count != 1) begin
      fail("core_reset needs a case of one frame");
    end
    set_passes(2);
    u_fv.set_delay(2, 4);
    u_fv.offer_early = 1'b1;
    u_cur.bad_last_beat = 32 + 10;
    u_ref.bad_user_beat = 2 * 64;
    start_up();
    program_frame(0);

    // Mid-traffic: searches running, strips and fv still flowing
    wait (int'(received) >= case_mbs + 4);
    repeat (300) @(posedge clk);
    expect_status(4'b0111, 4'b0111, "with bad framing before the core reset");
    wait (!u_axil.busy);
    if (int'(received) >= 2 * case_mbs) begin
      fail("the second frame ended before the core reset");
    end
    $display("core reset after %0d results, in frame 1", received);
    set_core_reset(1'b0);
    u_cur.bad_last_beat = -1;
    u_ref.bad_user_beat = -1;
    repeat (4) @(posedge clk);
    expect_configuration("during the core reset");
    expect_register(REG_MB_COUNT, 32'd0, "MB_COUNT during the core reset");
    load_case("small");
    if (frame_count != 1 || frame_width[0] < 3 || frame_height[0] < 2) begin
      fail("core_reset needs a case of one frame, at least 3 macroblocks wide and 2 high");
    end
    first_row = frame_width[0];
    u_fv.hold_transfer(first_row - 1, ROW_END_HOLD);
    program_frame(0);
    repeat (4) @(posedge clk);
    set_core_reset(1'b1);

    // The new case from its first macroblock, numbered from 0
    expect_status(4'b0000, 4'b1110, "after the core reset");
    expect_register(REG_MB_COUNT, 32'd0, "MB_COUNT after the core reset");
    expect_configuration("after the core reset");
    wrong_before = u_checker.mismatches;
    fork
      run_traffic();

      // Transfers count from 0 again after the release, so the search of
      // (1, 0) waits for transfer 1 and its result needs no more than the
      // first row's transfers but its last. That row-end transfer is held
      // for about two macroblock times, and the result must come before it
      // is taken. A core that kept its count from before the reset would
      // wait for a transfer that never comes.
      begin
        wait (int'(received) >= first_row);
        row_end_cycle = cycle;
        wait (int'(received) > first_row || int'(fv_sent) >= first_row);
        if (int'(received) <= first_row) begin
          fail($sformatf("no result of row 1 after the core reset when row-end transfer %0d was taken, %0d cycles after the last result of row 0",
                         first_row - 1, cycle - row_end_cycle));
          conclude();
        end else if (int'(fv_sent) != first_row - 1) begin
          fail($sformatf("first result of row 1 came after %0d transfers, expected %0d", fv_sent, first_row - 1));
        end else begin
          $display("first result of row 1 after the core reset: %0d cycles after row 0, with %0d transfers taken",
                   cycle - row_end_cycle, fv_sent);
        end
      end

      begin
        wait (int'(received) >= first_row);
        if (u_checker.mismatches != wrong_before) begin
          fail($sformatf("%0d of the %0d results of the first row after the core reset are wrong",
                         u_checker.mismatches - wrong_before, first_row));
        end else begin
          $display("first row after the core reset: %0d results right", first_row);
        end
      end
    join
    expect_idle("at the end");
    expect_configuration("at the end");
  endtask

  task automatic run_lite_reset();
    logic [31:0] data;
    int          target;

    // The first frame whose width and lambda both differ from the reset values
    load_case("frames");
    target = -1;
    for (int f = 0; f < frame_count && target < 0; f++) begin
      if (frame_register[f] != FRAME_RESET && frame_lambda[f] != LAMBDA_RESET && frame_mbs[f] >= 4) begin
        target = f;
      end
    end
    if (target < 0) begin
      fail("no frame of the case differs from the register defaults");
      return;
    end
    keep_frames(target + 1 < frame_count ? target + 2 : target + 1);
    idle_check = 2000;
    u_fv.set_delay(2, 4);
    start_up();
    register_file_checks();
    program_frame(0);

    // Register-file reset in the middle of the target frame
    fork
      run_traffic();
      begin
        wait (int'(received) >= frame_first_mb[target] + 2);
        wait (!u_axil.busy);
        set_lite_reset(1'b0);
        u_axil.offer_in_reset(REG_LAMBDA, 32'h0000_005A, REG_FRAME);
        repeat (12) @(posedge clk);
        set_lite_reset(1'b1);
        u_axil.finish_offer(data);
        if (data !== FRAME_RESET) begin
          fail($sformatf("FRAME read in the first cycle after its reset gave 0x%08h", data));
        end
        shadow_ctrl   = '0;
        shadow_frame  = FRAME_RESET;
        shadow_lambda = 32'h0000_005A;
        expect_configuration("after the register-file reset");
      end
    join
    expect_status(4'b0000, 4'b1111, "after the frame");

    // Both resets, register file released first
    set_both_resets(1'b0);
    repeat (4) @(posedge clk);
    expect_lite_clock(1'b0, "with both resets held");
    u_axil.offer_in_reset(REG_LAMBDA, 32'h0000_0033, REG_FRAME);
    set_lite_reset(1'b1);
    fork
      expect_lite_clock(1'b1, "after the register-file reset alone was released");
      u_axil.finish_offer(data);
    join
    if (data !== FRAME_RESET) begin
      fail($sformatf("FRAME after the register-file release read 0x%08h", data));
    end
    shadow_ctrl   = '0;
    shadow_frame  = FRAME_RESET;
    shadow_lambda = 32'h0000_0033;
    expect_configuration("with the core still in reset");
    expect_register(REG_MB_COUNT, 32'd0, "MB_COUNT with the core in reset");
    set_core_reset(1'b1);
    repeat (10) @(posedge clk);

    // Both resets, core released first
    set_both_resets(1'b0);
    repeat (4) @(posedge clk);
    u_axil.offer_in_reset(REG_LAMBDA, 32'h0000_0044, REG_LAMBDA);
    set_core_reset(1'b1);
    expect_lite_clock(1'b1, "after the core reset alone was released");
    repeat (6) @(posedge clk);
    set_lite_reset(1'b1);
    u_axil.finish_offer(data);
    if (data !== LAMBDA_RESET && data !== 32'h0000_0044) begin
      fail($sformatf("LAMBDA read with its write after the register-file release gave 0x%08h", data));
    end
    shadow_ctrl   = '0;
    shadow_frame  = FRAME_RESET;
    shadow_lambda = 32'h0000_0044;
    expect_configuration("after both resets");

    // The case again from its first frame
    program_frame(0);
    run_traffic();
    expect_idle("at the end");
  endtask

  task automatic run_tap_mbist();
    logic [127:0] status;
    logic [127:0] expected;
    logic [13:0]  fail_bits;
    logic [7:0]   first_address;
    int           polls;
    int           first_frame_mbs;
    int           first_frame_strips;
    longint       cur_beats_at_start;
    longint       ref_beats_at_start;

    // The case twice, the second pass being the frame after the MBIST start
    load_case("small");
    set_passes(2);
    u_fv.set_delay(2, 4);

    // First frame alone: the second is kept back, and enable is cleared once
    // the first search has copied the configuration
    first_frame_mbs    = case_mbs;
    first_frame_strips = case_strips;
    cur_limit          = first_frame_mbs;
    strip_cap          = first_frame_strips;
    u_tap.start_clock();
    start_up();
    program_frame(0);
    fork
      begin
        wait (int'(received) >= 1);
        write_register(REG_CTRL, 32'd0);
        wait (int'(received) >= first_frame_mbs);
      end
      begin
        // TAP reset in mid-operation, TMS used from the first edge after it
        wait (int'(received) >= 1);
        u_tap.pulse_trst();
        u_tap.load_ir(IR_BYPASS);
        expect_bypass("straight after trst_n");
        u_tap.reset_by_tms();
        expect_idcode("after a reset by TMS");
        u_tap.load_ir(IR_IDCODE);
        expect_idcode("selected by its code");
        u_tap.load_ir(4'b0011);
        expect_bypass("under an unused code");

        // MBIST start while the engine works
        if (int'(received) + 2 >= first_frame_mbs) begin
          fail("traffic ended before the MBIST start could be tried");
        end
        request_mbist();
        repeat (20) @(posedge clk);
        read_mbist_status(status);
        if (status[1:0] !== 2'b10 || status[127:2] !== '0) begin
          fail($sformatf("MBIST start during traffic gave status %032h", status));
        end
      end
    join
    repeat (20) @(posedge clk);
    expect_status(4'b0000, 4'b0001, "between the frames");
    expect_register(REG_MB_COUNT, first_frame_mbs, "MB_COUNT between the frames");

    // The second frame's first macroblock and first three strips are taken,
    // then both sources offer the rest slowly
    cur_limit = first_frame_mbs + 1;
    strip_cap = first_frame_strips + 3;
    wait (int'(cur_sent) >= first_frame_mbs + 1 && int'(ref_sent) >= first_frame_strips + 3);
    u_cur.set_gaps(1, 20);
    u_ref.set_gaps(1, 20);
    cur_limit = 2 * first_frame_mbs;
    strip_cap = 2 * first_frame_strips;

    // MBIST with one stuck-at bit in u_cur_1 (macro 9). The run starts by the
    // fourth clk edge after the request leaves Update-DR. From then until the
    // core reset no beat may be taken and no result offered, even with enable
    // set again. A second request and a TAP reset during the run must leave
    // it running. Every other macro passes and reads a first failing address
    // of 0.
    sram_fault_pkg::inject_fault(9, 8'h5A, 13, 1'b1);
    expected                  = '0;
    expected[1:0]             = 2'b11;
    expected[2 + 9]           = 1'b1;
    expected[16 + 8 * 9 +: 8] = 8'h5A;
    request_mbist();
    repeat (4) @(posedge clk);
    #(SKEW);
    mbist_hold         = 1'b1;
    cur_beats_at_start = u_cur.beat;
    ref_beats_at_start = u_ref.beat;
    if (int'(cur_sent) >= 2 * first_frame_mbs || int'(ref_sent) >= 2 * first_frame_strips) begin
      fail("a source had sent all of the second frame before the MBIST start");
    end
    write_register(REG_CTRL, 32'd1);
    read_mbist_status(status);
    if (status !== '0) begin
      fail($sformatf("MBIST status %032h at the start of a run", status));
    end
    request_mbist();
    u_tap.pulse_trst();
    polls = 0;
    status = '0;
    while (!status[0] && polls < 20) begin
      repeat (300) @(posedge clk);
      read_mbist_status(status);
      polls = polls + 1;
    end
    fail_bits     = status[15:2];
    first_address = status[16 + 8 * 9 +: 8];
    if (!status[0]) begin
      fail("MBIST did not finish");
    end else if (!status[1]) begin
      fail("MBIST request during the run was not reported as refused");
    end else if (fail_bits !== 14'b00_0010_0000_0000) begin
      fail($sformatf("MBIST fail bits %b, expected only macro 9", fail_bits));
    end else if (first_address !== 8'h5A) begin
      fail($sformatf("MBIST first failing address of macro 9 is 0x%02h, expected 0x5a", first_address));
    end else if (status !== expected) begin
      fail($sformatf("MBIST status %032h, expected %032h", status, expected));
    end
    $display("MBIST status %032h after %0d polls", status, polls);
    expect_status(4'b1000, 4'b1001, "after the MBIST run");
    sram_fault_pkg::clear_fault();
    repeat (100) @(posedge clk);
    if (cur_offered_in_hold == 0 || ref_offered_in_hold == 0) begin
      fail("a source offered no beat during the MBIST hold");
    end
    if (u_cur.beat != cur_beats_at_start || u_ref.beat != ref_beats_at_start) begin
      fail($sformatf("%0d current and %0d reference beats taken during the MBIST hold",
                     u_cur.beat - cur_beats_at_start, u_ref.beat - ref_beats_at_start));
    end
    $display("MBIST hold: beats offered in %0d cycles (current) and %0d (reference), %0d and %0d taken",
             cur_offered_in_hold, ref_offered_in_hold,
             u_cur.beat - cur_beats_at_start, u_ref.beat - ref_beats_at_start);

    // Core reset, then the frame once more from its start
    set_core_reset(1'b0);
    mbist_hold = 1'b0;
    u_cur.set_gaps(0, 0);
    u_ref.set_gaps(0, 0);
    set_passes(1);
    repeat (4) @(posedge clk);
    set_core_reset(1'b1);
    expect_status(4'b0000, 4'b1110, "after the core reset that ends MBIST");
    expect_configuration("after the core reset that ends MBIST");
    read_mbist_status(status);
    if (status !== '0) begin
      fail($sformatf("MBIST status %032h after the core reset", status));
    end
    run_traffic();
    expect_idle("at the end");
  endtask

  // One macroblock a frame, sent until the frame number has wrapped through 0
  // to 1. The checker takes the model's results of the whole run, so the
  // frame field is compared with the model's count and not with the pass
  // count. Passes beyond the fourth read pass_late as 0 and are never late.
  task automatic run_frame_wrap();
    localparam int PASSES = 258;
    int           highest;
    int           wraps;
    logic [7:0]   number;
    logic [7:0]   previous;

    load_case("frame_wrap");
    if (frame_count != 1 || case_mbs != 1) begin
      fail("frame_wrap needs a case of one frame of one macroblock");
    end
    set_passes(PASSES);
    u_checker.load({cases_root, "/frame_wrap/res_passes.hex"}, PASSES, PASSES);
    u_checker.repeats = 1;
    u_fv.set_delay(2, 4);
    start_up();
    program_frame(0);

    highest  = 0;
    wraps    = 0;
    previous = '0;
    fork
      run_traffic();
      while (int'(received) < PASSES) begin
        @(negedge clk);
        if (res_valid && res_ready) begin
          number   = res_data[123:116];
          highest  = int'(number) > highest ? int'(number) : highest;
          wraps    = wraps + int'(number < previous);
          previous = number;
        end
      end
    join
    expect_idle("at the end");

    // Guards against an expectation file that stops short of the wrap
    if (highest != 255 || wraps != 1 || previous != 8'd1) begin
      fail($sformatf("frame field reached %0d, wrapped %0d times and ended at %0d", highest, wraps, previous));
    end else begin
      $display("frame field reached 255, wrapped once and ended at 1 after %0d frames", received);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("layout_revision=%d", layout_revision)) begin
      layout_revision = 1;
    end
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases";
    end
    #(SKEW);

    case (test_name)
      "workload":     run_workload();
      "widths":       run_widths();
      "wide":         run_wide();
      "backpressure": run_backpressure();
      "predictors":   run_predictors();
      "frames":       run_frames();
      "strips_late":  run_strips_late();
      "core_reset":   run_core_reset();
      "lite_reset":   run_lite_reset();
      "tap_mbist":    run_tap_mbist();
      "frame_wrap":   run_frame_wrap();
      default: begin
        fail("unknown test");
        conclude();
      end
    endcase

    if (int'(received) != total_results()) begin
      fail($sformatf("%0d results taken, %0d expected", received, total_results()));
    end
    read_parameters();
    if (u_checker.corrections > 0) begin
      $display("FIGURE correction_latency %0d", u_checker.worst_latency);
    end
    $display("run %s: %0d results, %0d cycles, %0d lanes", test_name, received, cycle, lanes);
    conclude();
  end

  task automatic conclude();
    errors = errors + cur_errors + ref_errors + fv_errors + checker_errors + axil_errors + tap_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

endmodule
