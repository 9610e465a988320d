// =============================================================================
// leros_ime.sv
// Integer motion-estimation engine, top level
// =============================================================================

module leros_ime
  import leros_ime_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [63:0]  cur_tdata,
  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic         cur_tlast,
  input  logic         cur_tuser,

  input  logic [63:0]  ref_tdata,
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic         ref_tlast,
  input  logic         ref_tuser,

  input  logic [63:0]  fv_data,
  input  logic         fv_valid,
  output logic         fv_ready,

  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,

  output logic         axil_aclk,
  input  logic         axil_aresetn,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [7:0]   axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic lite_clk;
  logic core_rst_n;
  logic lite_rst_n;

  clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_aresetn (axil_aresetn),
    .test_mode    (test_mode),
    .lite_clk     (lite_clk),
    .axil_aclk    (axil_aclk),
    .core_rst_n   (core_rst_n),
    .lite_rst_n   (lite_rst_n)
  );

  // The search pipeline runs only while a search is in flight, and never
  // during an MBIST run
  logic pipeline_busy;
  logic mbist_run;
  logic engine_clock_enable;
  logic window_clk;
  logic lane_clk;
  logic tracker_clk;

  assign engine_clock_enable = pipeline_busy & ~mbist_run;

  // Every gate also opens while the reset is asserted, so that its registers
  // see clock edges in reset. A simulation that starts with the reset already
  // low gives the asynchronous reset no edge, and would otherwise leave them
  // at their start values.
  clock_gate u_window_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_tracker_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic        cfg_enable;
  logic [7:0]  cfg_width_m1;
  logic [7:0]  cfg_height_m1;
  logic [7:0]  cfg_lambda;
  logic [3:0]  status;
  logic [31:0] mb_count;
  logic        cur_err;
  logic        ref_err;
  logic        search_busy;
  logic        search_idle;
  logic        correction_busy;
  logic        mbist_hold;
  logic        mbist_hold_next;

  assign status = {mbist_hold, ref_err, cur_err, search_busy | correction_busy};

  axil_regs u_axil_regs (
    .lite_clk      (lite_clk),
    .lite_rst_n    (lite_rst_n),
    .scan_en       (scan_en),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .cfg_enable    (cfg_enable),
    .cfg_width_m1  (cfg_width_m1),
    .cfg_height_m1 (cfg_height_m1),
    .cfg_lambda    (cfg_lambda),
    .status        (status),
    .mb_count      (mb_count),
    .params        ({8'(ROWS), 8'(LANES)})
  );

  // ---------------------------------------------------------------------------
  // Test access and MBIST control
  // ---------------------------------------------------------------------------

  logic         mbist_request;
  logic         mbist_done;
  logic         mbist_refused;
  logic [13:0]  mbist_fail;
  logic [111:0] mbist_first;
  logic         engine_idle;
  logic         op_valid;
  logic         op_port;
  logic         op_write;
  logic [7:0]   op_addr;
  logic         op_data;
  logic         op_compare;
  logic         collar_clock_enable;

  assign engine_idle = search_idle & ~correction_busy;

  tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_refused (mbist_refused),
    .mbist_fail    (mbist_fail),
    .mbist_first   (mbist_first)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .mbist_request       (mbist_request),
    .engine_idle         (engine_idle),
    .run                 (mbist_run),
    .hold_core           (mbist_hold),
    .hold_next           (mbist_hold_next),
    .done                (mbist_done),
    .refused             (mbist_refused),
    .collar_clock_enable (collar_clock_enable),
    .op_valid            (op_valid),
    .op_port             (op_port),
    .op_write            (op_write),
    .op_addr             (op_addr),
    .op_data             (op_data),
    .op_compare          (op_compare)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // Order for MBIST: window 0 to 7, queue 0 to 3, neighbor-vector row 0 and 1
  logic [7:0]   window_a_en;
  logic [7:0]   window_a_addr;
  logic [63:0]  window_a_din;
  logic [7:0]   window_b_en;
  logic [63:0]  window_b_addr;
  logic [255:0] window_dout;
  logic [3:0]   queue_a_en;
  logic [7:0]   queue_a_addr;
  logic [63:0]  queue_a_din;
  logic         queue_b_en;
  logic [7:0]   queue_b_addr;
  logic [127:0] queue_dout;
  logic         nv_a_en;
  logic [7:0]   nv_a_addr;
  logic [63:0]  nv_a_din;
  logic         nv_b_en;
  logic [7:0]   nv_b_addr;
  logic [63:0]  nv_dout;

  logic        bist_en      [14];
  logic        bist_a_men   [14];
  logic        bist_a_wen   [14];
  logic        bist_a_ren   [14];
  logic [7:0]  bist_a_addr  [14];
  logic [31:0] bist_a_din   [14];
  logic        bist_b_men   [14];
  logic        bist_b_wen   [14];
  logic        bist_b_ren   [14];
  logic [7:0]  bist_b_addr  [14];
  logic [31:0] bist_b_din   [14];
  logic [31:0] macro_a_dout [14];

  sram_2p_256x32 u_win_0 (
    .clk         (clk),
    .a_en        (window_a_en[0]),
    .a_addr      (window_a_addr),
    .a_din       (window_a_din[31:0]),
    .b_en        (window_b_en[0]),
    .b_addr      (window_b_addr[7:0]),
    .b_dout      (window_dout[31:0]),
    .bist_en     (bist_en[0]),
    .bist_a_men  (bist_a_men[0]),
    .bist_a_wen  (bist_a_wen[0]),
    .bist_a_ren  (bist_a_ren[0]),
    .bist_a_addr (bist_a_addr[0]),
    .bist_a_din  (bist_a_din[0]),
    .bist_b_men  (bist_b_men[0]),
    .bist_b_wen  (bist_b_wen[0]),
    .bist_b_ren  (bist_b_ren[0]),
    .bist_b_addr (bist_b_addr[0]),
    .bist_b_din  (bist_b_din[0]),
    .a_dout      (macro_a_dout[0])
  );

  mbist_collar u_collar_win_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[0]),
    .bist_a_men   (bist_a_men[0]),
    .bist_a_wen   (bist_a_wen[0]),
    .bist_a_ren   (bist_a_ren[0]),
    .bist_a_addr  (bist_a_addr[0]),
    .bist_a_din   (bist_a_din[0]),
    .bist_b_men   (bist_b_men[0]),
    .bist_b_wen   (bist_b_wen[0]),
    .bist_b_ren   (bist_b_ren[0]),
    .bist_b_addr  (bist_b_addr[0]),
    .bist_b_din   (bist_b_din[0]),
    .a_dout       (macro_a_dout[0]),
    .b_dout       (window_dout[31:0]),
    .fail         (mbist_fail[0]),
    .first_addr   (mbist_first[7:0])
  );

  sram_2p_256x32 u_win_1 (
    .clk         (clk),
    .a_en        (window_a_en[1]),
    .a_addr      (window_a_addr),
    .a_din       (window_a_din[63:32]),
    .b_en        (window_b_en[1]),
    .b_addr      (window_b_addr[15:8]),
    .b_dout      (window_dout[63:32]),
    .bist_en     (bist_en[1]),
    .bist_a_men  (bist_a_men[1]),
    .bist_a_wen  (bist_a_wen[1]),
    .bist_a_ren  (bist_a_ren[1]),
    .bist_a_addr (bist_a_addr[1]),
    .bist_a_din  (bist_a_din[1]),
    .bist_b_men  (bist_b_men[1]),
    .bist_b_wen  (bist_b_wen[1]),
    .bist_b_ren  (bist_b_ren[1]),
    .bist_b_addr (bist_b_addr[1]),
    .bist_b_din  (bist_b_din[1]),
    .a_dout      (macro_a_dout[1])
  );

  mbist_collar u_collar_win_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[1]),
    .bist_a_men   (bist_a_men[1]),
    .bist_a_wen   (bist_a_wen[1]),
    .bist_a_ren   (bist_a_ren[1]),
    .bist_a_addr  (bist_a_addr[1]),
    .bist_a_din   (bist_a_din[1]),
    .bist_b_men   (bist_b_men[1]),
    .bist_b_wen   (bist_b_wen[1]),
    .bist_b_ren   (bist_b_ren[1]),
    .bist_b_addr  (bist_b_addr[1]),
    .bist_b_din   (bist_b_din[1]),
    .a_dout       (macro_a_dout[1]),
    .b_dout       (window_dout[63:32]),
    .fail         (mbist_fail[1]),
    .first_addr   (mbist_first[15:8])
  );

  sram_2p_256x32 u_win_2 (
    .clk         (clk),
    .a_en        (window_a_en[2]),
    .a_addr      (window_a_addr),
    .a_din       (window_a_din[31:0]),
    .b_en        (window_b_en[2]),
    .b_addr      (window_b_addr[23:16]),
    .b_dout      (window_dout[95:64]),
    .bist_en     (bist_en[2]),
    .bist_a_men  (bist_a_men[2]),
    .bist_a_wen  (bist_a_wen[2]),
    .bist_a_ren  (bist_a_ren[2]),
    .bist_a_addr (bist_a_addr[2]),
    .bist_a_din  (bist_a_din[2]),
    .bist_b_men  (bist_b_men[2]),
    .bist_b_wen  (bist_b_wen[2]),
    .bist_b_ren  (bist_b_ren[2]),
    .bist_b_addr (bist_b_addr[2]),
    .bist_b_din  (bist_b_din[2]),
    .a_dout      (macro_a_dout[2])
  );

  mbist_collar u_collar_win_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[2]),
    .bist_a_men   (bist_a_men[2]),
    .bist_a_wen   (bist_a_wen[2]),
    .bist_a_ren   (bist_a_ren[2]),
    .bist_a_addr  (bist_a_addr[2]),
    .bist_a_din   (bist_a_din[2]),
    .bist_b_men   (bist_b_men[2]),
    .bist_b_wen   (bist_b_wen[2]),
    .bist_b_ren   (bist_b_ren[2]),
    .bist_b_addr  (bist_b_addr[2]),
    .bist_b_din   (bist_b_din[2]),
    .a_dout       (macro_a_dout[2]),
    .b_dout       (window_dout[95:64]),
    .fail         (mbist_fail[2]),
    .first_addr   (mbist_first[23:16])
  );

  sram_2p_256x32 u_win_3 (
    .clk         (clk),
    .a_en        (window_a_en[3]),
    .a_addr      (window_a_addr),
    .a_din       (window_a_din[63:32]),
    .b_en        (window_b_en[3]),
    .b_addr      (window_b_addr[31:24]),
    .b_dout      (window_dout[127:96]),
    .bist_en     (bist_en[3]),
    .bist_a_men  (bist_a_men[3]),
    .bist_a_wen  (bist_a_wen[3]),
    .bist_a_ren  (bist_a_ren[3]),
    .bist_a_addr (bist_a_addr[3]),
    .bist_a_din  (bist_a_din[3]),
    .bist_b_men  (bist_b_men[3]),
    .bist_b_wen  (bist_b_wen[3]),
    .bist_b_ren  (bist_b_ren[3]),
    .bist_b_addr (bist_b_addr[3]),
    .bist_b_din  (bist_b_din[3]),
    .a_dout      (macro_a_dout[3])
  );

  mbist_collar u_collar_win_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[3]),
    .bist_a_men   (bist_a_men[3]),
    .bist_a_wen   (bist_a_wen[3]),
    .bist_a_ren   (bist_a_ren[3]),
    .bist_a_addr  (bist_a_addr[3]),
    .bist_a_din   (bist_a_din[3]),
    .bist_b_men   (bist_b_men[3]),
    .bist_b_wen   (bist_b_wen[3]),
    .bist_b_ren   (bist_b_ren[3]),
    .bist_b_addr  (bist_b_addr[3]),
    .bist_b_din   (bist_b_din[3]),
    .a_dout       (macro_a_dout[3]),
    .b_dout       (window_dout[127:96]),
    .fail         (mbist_fail[3]),
    .first_addr   (mbist_first[31:24])
  );

  sram_2p_256x32 u_win_4 (
    .clk         (clk),
    .a_en        (window_a_en[4]),
    .a_addr      (window_a_addr),
    .a_din       (window_a_din[31:0]),
    .b_en        (window_b_en[4]),
    .b_addr      (window_b_addr[39:32]),
    .b_dout      (window_dout[159:128]),
    .bist_en     (bist_en[4]),
    .bist_a_men  (bist_a_men[4]),
    .bist_a_wen  (bist_a_wen[4]),
    .bist_a_ren  (bist_a_ren[4]),
    .bist_a_addr (bist_a_addr[4]),
    .bist_a_din  (bist_a_din[4]),
    .bist_b_men  (bist_b_men[4]),
    .bist_b_wen  (bist_b_wen[4]),
    .bist_b_ren  (bist_b_ren[4]),
    .bist_b_addr (bist_b_addr[4]),
    .bist_b_din  (bist_b_din[4]),
    .a_dout      (macro_a_dout[4])
  );

  mbist_collar u_collar_win_4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[4]),
    .bist_a_men   (bist_a_men[4]),
    .bist_a_wen   (bist_a_wen[4]),
    .bist_a_ren   (bist_a_ren[4]),
    .bist_a_addr  (bist_a_addr[4]),
    .bist_a_din   (bist_a_din[4]),
    .bist_b_men   (bist_b_men[4]),
    .bist_b_wen   (bist_b_wen[4]),
    .bist_b_ren   (bist_b_ren[4]),
    .bist_b_addr  (bist_b_addr[4]),
    .bist_b_din   (bist_b_din[4]),
    .a_dout       (macro_a_dout[4]),
    .b_dout       (window_dout[159:128]),
    .fail         (mbist_fail[4]),
    .first_addr   (mbist_first[39:32])
  );

  sram_2p_256x32 u_win_5 (
    .clk         (clk),
    .a_en        (window_a_en[5]),
    .a_addr      (window_a_addr),
    .a_din       (window_a_din[63:32]),
    .b_en        (window_b_en[5]),
    .b_addr      (window_b_addr[47:40]),
    .b_dout      (window_dout[191:160]),
    .bist_en     (bist_en[5]),
    .bist_a_men  (bist_a_men[5]),
    .bist_a_wen  (bist_a_wen[5]),
    .bist_a_ren  (bist_a_ren[5]),
    .bist_a_addr (bist_a_addr[5]),
    .bist_a_din  (bist_a_din[5]),
    .bist_b_men  (bist_b_men[5]),
    .bist_b_wen  (bist_b_wen[5]),
    .bist_b_ren  (bist_b_ren[5]),
    .bist_b_addr (bist_b_addr[5]),
    .bist_b_din  (bist_b_din[5]),
    .a_dout      (macro_a_dout[5])
  );

  mbist_collar u_collar_win_5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[5]),
    .bist_a_men   (bist_a_men[5]),
    .bist_a_wen   (bist_a_wen[5]),
    .bist_a_ren   (bist_a_ren[5]),
    .bist_a_addr  (bist_a_addr[5]),
    .bist_a_din   (bist_a_din[5]),
    .bist_b_men   (bist_b_men[5]),
    .bist_b_wen   (bist_b_wen[5]),
    .bist_b_ren   (bist_b_ren[5]),
    .bist_b_addr  (bist_b_addr[5]),
    .bist_b_din   (bist_b_din[5]),
    .a_dout       (macro_a_dout[5]),
    .b_dout       (window_dout[191:160]),
    .fail         (mbist_fail[5]),
    .first_addr   (mbist_first[47:40])
  );

  sram_2p_256x32 u_win_6 (
    .clk         (clk),
    .a_en        (window_a_en[6]),
    .a_addr      (window_a_addr),
    .a_din       (window_a_din[31:0]),
    .b_en        (window_b_en[6]),
    .b_addr      (window_b_addr[55:48]),
    .b_dout      (window_dout[223:192]),
    .bist_en     (bist_en[6]),
    .bist_a_men  (bist_a_men[6]),
    .bist_a_wen  (bist_a_wen[6]),
    .bist_a_ren  (bist_a_ren[6]),
    .bist_a_addr (bist_a_addr[6]),
    .bist_a_din  (bist_a_din[6]),
    .bist_b_men  (bist_b_men[6]),
    .bist_b_wen  (bist_b_wen[6]),
    .bist_b_ren  (bist_b_ren[6]),
    .bist_b_addr (bist_b_addr[6]),
    .bist_b_din  (bist_b_din[6]),
    .a_dout      (macro_a_dout[6])
  );

  mbist_collar u_collar_win_6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[6]),
    .bist_a_men   (bist_a_men[6]),
    .bist_a_wen   (bist_a_wen[6]),
    .bist_a_ren   (bist_a_ren[6]),
    .bist_a_addr  (bist_a_addr[6]),
    .bist_a_din   (bist_a_din[6]),
    .bist_b_men   (bist_b_men[6]),
    .bist_b_wen   (bist_b_wen[6]),
    .bist_b_ren   (bist_b_ren[6]),
    .bist_b_addr  (bist_b_addr[6]),
    .bist_b_din   (bist_b_din[6]),
    .a_dout       (macro_a_dout[6]),
    .b_dout       (window_dout[223:192]),
    .fail         (mbist_fail[6]),
    .first_addr   (mbist_first[55:48])
  );

  sram_2p_256x32 u_win_7 (
    .clk         (clk),
    .a_en        (window_a_en[7]),
    .a_addr      (window_a_addr),
    .a_din       (window_a_din[63:32]),
    .b_en        (window_b_en[7]),
    .b_addr      (window_b_addr[63:56]),
    .b_dout      (window_dout[255:224]),
    .bist_en     (bist_en[7]),
    .bist_a_men  (bist_a_men[7]),
    .bist_a_wen  (bist_a_wen[7]),
    .bist_a_ren  (bist_a_ren[7]),
    .bist_a_addr (bist_a_addr[7]),
    .bist_a_din  (bist_a_din[7]),
    .bist_b_men  (bist_b_men[7]),
    .bist_b_wen  (bist_b_wen[7]),
    .bist_b_ren  (bist_b_ren[7]),
    .bist_b_addr (bist_b_addr[7]),
    .bist_b_din  (bist_b_din[7]),
    .a_dout      (macro_a_dout[7])
  );

  mbist_collar u_collar_win_7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[7]),
    .bist_a_men   (bist_a_men[7]),
    .bist_a_wen   (bist_a_wen[7]),
    .bist_a_ren   (bist_a_ren[7]),
    .bist_a_addr  (bist_a_addr[7]),
    .bist_a_din   (bist_a_din[7]),
    .bist_b_men   (bist_b_men[7]),
    .bist_b_wen   (bist_b_wen[7]),
    .bist_b_ren   (bist_b_ren[7]),
    .bist_b_addr  (bist_b_addr[7]),
    .bist_b_din   (bist_b_din[7]),
    .a_dout       (macro_a_dout[7]),
    .b_dout       (window_dout[255:224]),
    .fail         (mbist_fail[7]),
    .first_addr   (mbist_first[63:56])
  );

  sram_2p_256x32 u_cur_0 (
    .clk         (clk),
    .a_en        (queue_a_en[0]),
    .a_addr      (queue_a_addr),
    .a_din       (queue_a_din[31:0]),
    .b_en        (queue_b_en),
    .b_addr      (queue_b_addr),
    .b_dout      (queue_dout[31:0]),
    .bist_en     (bist_en[8]),
    .bist_a_men  (bist_a_men[8]),
    .bist_a_wen  (bist_a_wen[8]),
    .bist_a_ren  (bist_a_ren[8]),
    .bist_a_addr (bist_a_addr[8]),
    .bist_a_din  (bist_a_din[8]),
    .bist_b_men  (bist_b_men[8]),
    .bist_b_wen  (bist_b_wen[8]),
    .bist_b_ren  (bist_b_ren[8]),
    .bist_b_addr (bist_b_addr[8]),
    .bist_b_din  (bist_b_din[8]),
    .a_dout      (macro_a_dout[8])
  );

  mbist_collar u_collar_cur_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[8]),
    .bist_a_men   (bist_a_men[8]),
    .bist_a_wen   (bist_a_wen[8]),
    .bist_a_ren   (bist_a_ren[8]),
    .bist_a_addr  (bist_a_addr[8]),
    .bist_a_din   (bist_a_din[8]),
    .bist_b_men   (bist_b_men[8]),
    .bist_b_wen   (bist_b_wen[8]),
    .bist_b_ren   (bist_b_ren[8]),
    .bist_b_addr  (bist_b_addr[8]),
    .bist_b_din   (bist_b_din[8]),
    .a_dout       (macro_a_dout[8]),
    .b_dout       (queue_dout[31:0]),
    .fail         (mbist_fail[8]),
    .first_addr   (mbist_first[71:64])
  );

  sram_2p_256x32 u_cur_1 (
    .clk         (clk),
    .a_en        (queue_a_en[1]),
    .a_addr      (queue_a_addr),
    .a_din       (queue_a_din[63:32]),
    .b_en        (queue_b_en),
    .b_addr      (queue_b_addr),
    .b_dout      (queue_dout[63:32]),
    .bist_en     (bist_en[9]),
    .bist_a_men  (bist_a_men[9]),
    .bist_a_wen  (bist_a_wen[9]),
    .bist_a_ren  (bist_a_ren[9]),
    .bist_a_addr (bist_a_addr[9]),
    .bist_a_din  (bist_a_din[9]),
    .bist_b_men  (bist_b_men[9]),
    .bist_b_wen  (bist_b_wen[9]),
    .bist_b_ren  (bist_b_ren[9]),
    .bist_b_addr (bist_b_addr[9]),
    .bist_b_din  (bist_b_din[9]),
    .a_dout      (macro_a_dout[9])
  );

  mbist_collar u_collar_cur_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[9]),
    .bist_a_men   (bist_a_men[9]),
    .bist_a_wen   (bist_a_wen[9]),
    .bist_a_ren   (bist_a_ren[9]),
    .bist_a_addr  (bist_a_addr[9]),
    .bist_a_din   (bist_a_din[9]),
    .bist_b_men   (bist_b_men[9]),
    .bist_b_wen   (bist_b_wen[9]),
    .bist_b_ren   (bist_b_ren[9]),
    .bist_b_addr  (bist_b_addr[9]),
    .bist_b_din   (bist_b_din[9]),
    .a_dout       (macro_a_dout[9]),
    .b_dout       (queue_dout[63:32]),
    .fail         (mbist_fail[9]),
    .first_addr   (mbist_first[79:72])
  );

  sram_2p_256x32 u_cur_2 (
    .clk         (clk),
    .a_en        (queue_a_en[2]),
    .a_addr      (queue_a_addr),
    .a_din       (queue_a_din[31:0]),
    .b_en        (queue_b_en),
    .b_addr      (queue_b_addr),
    .b_dout      (queue_dout[95:64]),
    .bist_en     (bist_en[10]),
    .bist_a_men  (bist_a_men[10]),
    .bist_a_wen  (bist_a_wen[10]),
    .bist_a_ren  (bist_a_ren[10]),
    .bist_a_addr (bist_a_addr[10]),
    .bist_a_din  (bist_a_din[10]),
    .bist_b_men  (bist_b_men[10]),
    .bist_b_wen  (bist_b_wen[10]),
    .bist_b_ren  (bist_b_ren[10]),
    .bist_b_addr (bist_b_addr[10]),
    .bist_b_din  (bist_b_din[10]),
    .a_dout      (macro_a_dout[10])
  );

  mbist_collar u_collar_cur_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[10]),
    .bist_a_men   (bist_a_men[10]),
    .bist_a_wen   (bist_a_wen[10]),
    .bist_a_ren   (bist_a_ren[10]),
    .bist_a_addr  (bist_a_addr[10]),
    .bist_a_din   (bist_a_din[10]),
    .bist_b_men   (bist_b_men[10]),
    .bist_b_wen   (bist_b_wen[10]),
    .bist_b_ren   (bist_b_ren[10]),
    .bist_b_addr  (bist_b_addr[10]),
    .bist_b_din   (bist_b_din[10]),
    .a_dout       (macro_a_dout[10]),
    .b_dout       (queue_dout[95:64]),
    .fail         (mbist_fail[10]),
    .first_addr   (mbist_first[87:80])
  );

  sram_2p_256x32 u_cur_3 (
    .clk         (clk),
    .a_en        (queue_a_en[3]),
    .a_addr      (queue_a_addr),
    .a_din       (queue_a_din[63:32]),
    .b_en        (queue_b_en),
    .b_addr      (queue_b_addr),
    .b_dout      (queue_dout[127:96]),
    .bist_en     (bist_en[11]),
    .bist_a_men  (bist_a_men[11]),
    .bist_a_wen  (bist_a_wen[11]),
    .bist_a_ren  (bist_a_ren[11]),
    .bist_a_addr (bist_a_addr[11]),
    .bist_a_din  (bist_a_din[11]),
    .bist_b_men  (bist_b_men[11]),
    .bist_b_wen  (bist_b_wen[11]),
    .bist_b_ren  (bist_b_ren[11]),
    .bist_b_addr (bist_b_addr[11]),
    .bist_b_din  (bist_b_din[11]),
    .a_dout      (macro_a_dout[11])
  );

  mbist_collar u_collar_cur_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[11]),
    .bist_a_men   (bist_a_men[11]),
    .bist_a_wen   (bist_a_wen[11]),
    .bist_a_ren   (bist_a_ren[11]),
    .bist_a_addr  (bist_a_addr[11]),
    .bist_a_din   (bist_a_din[11]),
    .bist_b_men   (bist_b_men[11]),
    .bist_b_wen   (bist_b_wen[11]),
    .bist_b_ren   (bist_b_ren[11]),
    .bist_b_addr  (bist_b_addr[11]),
    .bist_b_din   (bist_b_din[11]),
    .a_dout       (macro_a_dout[11]),
    .b_dout       (queue_dout[127:96]),
    .fail         (mbist_fail[11]),
    .first_addr   (mbist_first[95:88])
  );

  sram_2p_256x32 u_nv_0 (
    .clk         (clk),
    .a_en        (nv_a_en),
    .a_addr      (nv_a_addr),
    .a_din       (nv_a_din[31:0]),
    .b_en        (nv_b_en),
    .b_addr      (nv_b_addr),
    .b_dout      (nv_dout[31:0]),
    .bist_en     (bist_en[12]),
    .bist_a_men  (bist_a_men[12]),
    .bist_a_wen  (bist_a_wen[12]),
    .bist_a_ren  (bist_a_ren[12]),
    .bist_a_addr (bist_a_addr[12]),
    .bist_a_din  (bist_a_din[12]),
    .bist_b_men  (bist_b_men[12]),
    .bist_b_wen  (bist_b_wen[12]),
    .bist_b_ren  (bist_b_ren[12]),
    .bist_b_addr (bist_b_addr[12]),
    .bist_b_din  (bist_b_din[12]),
    .a_dout      (macro_a_dout[12])
  );

  mbist_collar u_collar_nv_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[12]),
    .bist_a_men   (bist_a_men[12]),
    .bist_a_wen   (bist_a_wen[12]),
    .bist_a_ren   (bist_a_ren[12]),
    .bist_a_addr  (bist_a_addr[12]),
    .bist_a_din   (bist_a_din[12]),
    .bist_b_men   (bist_b_men[12]),
    .bist_b_wen   (bist_b_wen[12]),
    .bist_b_ren   (bist_b_ren[12]),
    .bist_b_addr  (bist_b_addr[12]),
    .bist_b_din   (bist_b_din[12]),
    .a_dout       (macro_a_dout[12]),
    .b_dout       (nv_dout[31:0]),
    .fail         (mbist_fail[12]),
    .first_addr   (mbist_first[103:96])
  );

  sram_2p_256x32 u_nv_1 (
    .clk         (clk),
    .a_en        (nv_a_en),
    .a_addr      (nv_a_addr),
    .a_din       (nv_a_din[63:32]),
    .b_en        (nv_b_en),
    .b_addr      (nv_b_addr),
    .b_dout      (nv_dout[63:32]),
    .bist_en     (bist_en[13]),
    .bist_a_men  (bist_a_men[13]),
    .bist_a_wen  (bist_a_wen[13]),
    .bist_a_ren  (bist_a_ren[13]),
    .bist_a_addr (bist_a_addr[13]),
    .bist_a_din  (bist_a_din[13]),
    .bist_b_men  (bist_b_men[13]),
    .bist_b_wen  (bist_b_wen[13]),
    .bist_b_ren  (bist_b_ren[13]),
    .bist_b_addr (bist_b_addr[13]),
    .bist_b_din  (bist_b_din[13]),
    .a_dout      (macro_a_dout[13])
  );

  mbist_collar u_collar_nv_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .clock_enable (collar_clock_enable),
    .op_valid     (op_valid),
    .op_port      (op_port),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_data      (op_data),
    .op_compare   (op_compare),
    .bist_en      (bist_en[13]),
    .bist_a_men   (bist_a_men[13]),
    .bist_a_wen   (bist_a_wen[13]),
    .bist_a_ren   (bist_a_ren[13]),
    .bist_a_addr  (bist_a_addr[13]),
    .bist_a_din   (bist_a_din[13]),
    .bist_b_men   (bist_b_men[13]),
    .bist_b_wen   (bist_b_wen[13]),
    .bist_b_ren   (bist_b_ren[13]),
    .bist_b_addr  (bist_b_addr[13]),
    .bist_b_din   (bist_b_din[13]),
    .a_dout       (macro_a_dout[13]),
    .b_dout       (nv_dout[63:32]),
    .fail         (mbist_fail[13]),
    .first_addr   (mbist_first[111:104])
  );

  // ---------------------------------------------------------------------------
  // Stream ingest
  // ---------------------------------------------------------------------------

  logic [MB_COUNT_W-1:0] search_mb;
  logic [STRIP_W-1:0]    search_strip;
  logic [MB_COUNT_W-1:0] mb_written;
  logic [STRIP_W-1:0]    strips_written;
  logic                  check_valid;
  logic                  check_frame_start;

  cur_ingest u_cur_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cur_tdata         (cur_tdata),
    .cur_tvalid        (cur_tvalid),
    .cur_tready        (cur_tready),
    .cur_tlast         (cur_tlast),
    .cur_tuser         (cur_tuser),
    .hold_next         (mbist_hold_next),
    .search_mb         (search_mb),
    .check_valid       (check_valid),
    .check_frame_start (check_frame_start),
    .queue_a_en        (queue_a_en),
    .queue_a_addr      (queue_a_addr),
    .queue_a_din       (queue_a_din),
    .mb_written        (mb_written),
    .cur_err           (cur_err)
  );

  ref_ingest u_ref_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ref_tdata         (ref_tdata),
    .ref_tvalid        (ref_tvalid),
    .ref_tready        (ref_tready),
    .ref_tlast         (ref_tlast),
    .ref_tuser         (ref_tuser),
    .hold_next         (mbist_hold_next),
    .search_strip      (search_strip),
    .check_valid       (check_valid),
    .check_frame_start (check_frame_start),
    .window_a_en       (window_a_en),
    .window_a_addr     (window_a_addr),
    .window_a_din      (window_a_din),
    .strips_written    (strips_written),
    .ref_err           (ref_err)
  );

  // ---------------------------------------------------------------------------
  // Search control
  // ---------------------------------------------------------------------------

  logic [MB_COUNT_W-1:0]       fv_count;
  logic [7:0]                  window_rotate;
  logic [1:0]                  window_shift;
  logic                        block_first;
  logic                        block_lower;
  logic                        combine;
  logic                        combine_whole;
  logic signed [LANE_DX_W-1:0] cost_dx;
  logic signed [DY_W-1:0]      cost_dy;
  logic                        select_valid;
  logic [LANES-1:0]            select_lane;
  logic                        select_first;
  logic signed [LANE_DX_W-1:0] select_dx;
  logic signed [DY_W-1:0]      select_dy;
  logic [7:0]                  mb_x;
  logic [7:0]                  mb_y;
  logic [7:0]                  frame;
  logic [7:0]                  lambda;
  logic                        row_end;
  logic                        left_avail;
  logic                        above_avail;
  logic                        above_left_avail;
  logic                        above_right_avail;
  logic [ENTRY_W-1:0]          above_left;
  logic [ENTRY_W-1:0]          above;
  logic [ENTRY_W-1:0]          above_right;
  logic                        load_valid;
  logic                        load_ready;
  logic                        load_fire;
  logic                        result_slot_free;

  search_ctrl u_search_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_width_m1      (cfg_width_m1),
    .cfg_height_m1     (cfg_height_m1),
    .cfg_lambda        (cfg_lambda),
    .hold_core         (mbist_hold),
    .mb_written        (mb_written),
    .strips_written    (strips_written),
    .fv_count          (fv_count),
    .search_mb         (search_mb),
    .search_strip      (search_strip),
    .check_valid       (check_valid),
    .check_frame_start (check_frame_start),
    .window_b_en       (window_b_en),
    .window_b_addr     (window_b_addr),
    .queue_b_en        (queue_b_en),
    .queue_b_addr      (queue_b_addr),
    .nv_b_en           (nv_b_en),
    .nv_b_addr         (nv_b_addr),
    .nv_b_dout         (nv_dout[ENTRY_W-1:0]),
    .window_rotate     (window_rotate),
    .window_shift      (window_shift),
    .block_first       (block_first),
    .block_lower       (block_lower),
    .combine           (combine),
    .combine_whole     (combine_whole),
    .cost_dx           (cost_dx),
    .cost_dy           (cost_dy),
    .select_valid      (select_valid),
    .select_lane       (select_lane),
    .select_first      (select_first),
    .select_dx         (select_dx),
    .select_dy         (select_dy),
    .mb_x              (mb_x),
    .mb_y              (mb_y),
    .frame             (frame),
    .lambda            (lambda),
    .row_end           (row_end),
    .left_avail        (left_avail),
    .above_avail       (above_avail),
    .above_left_avail  (above_left_avail),
    .above_right_avail (above_right_avail),
    .above_left        (above_left),
    .above             (above),
    .above_right       (above_right),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .result_slot_free  (result_slot_free),
    .pipeline_busy     (pipeline_busy),
    .search_busy       (search_busy),
    .search_idle       (search_idle)
  );

  assign load_fire = load_valid & load_ready;

  // ---------------------------------------------------------------------------
  // Window and lanes
  // ---------------------------------------------------------------------------

  logic [WINDOW_BYTES*PIXEL_W-1:0] window_row;
  logic [16*PIXEL_W-1:0]           current_row;
  logic [COST_W-1:0]               cost;
  logic [LANES*PARTS*SAD_W-1:0]    lane_raw_sad;

  window_read u_window_read (
    .clk         (window_clk),
    .window_dout (window_dout),
    .queue_dout  (queue_dout),
    .rotate      (window_rotate),
    .shift       (window_shift),
    .window_row  (window_row),
    .current_row (current_row)
  );

  // Lane j takes window bytes j to j + 15
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    sad_lane u_lane (
      .clk                 (clk),
      .lane_clk            (lane_clk),
      .engine_clock_enable (engine_clock_enable),
      .scan_en             (scan_en),
      .window_row          (window_row[j*PIXEL_W +: 16*PIXEL_W]),
      .current_row         (current_row),
      .block_first         (block_first),
      .block_lower         (block_lower),
      .combine             (combine),
      .combine_whole       (combine_whole),
      .raw_sad             (lane_raw_sad[j*PARTS*SAD_W +: PARTS*SAD_W])
    );
  end

  mv_cost u_mv_cost (
    .clk               (lane_clk),
    .lambda            (lambda),
    .above_left_avail  (above_left_avail),
    .above_avail       (above_avail),
    .above_right_avail (above_right_avail),
    .above_left        (above_left),
    .above             (above),
    .above_right       (above_right),
    .request_dx        (cost_dx),
    .request_dy        (cost_dy),
    .cost              (cost)
  );

  // ---------------------------------------------------------------------------
  // Tracker and correction
  // ---------------------------------------------------------------------------

  logic [PARTS*RANKS*SAD_W-1:0]      entry_raw_sad;
  logic [PARTS*RANKS*PEL_PAIR_W-1:0] entry_vector;
  logic                              fv_wanted;
  logic                              fv_take;
  logic                              correction_res_valid;
  logic                              result_fire;

  tracker u_tracker (
    .clk                 (clk),
    .engine_clk          (tracker_clk),
    .engine_clock_enable (engine_clock_enable),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lane_raw_sad        (lane_raw_sad),
    .lane_cost           (cost),
    .select_valid        (select_valid),
    .select_lane         (select_lane),
    .select_first        (select_first),
    .select_dx           (select_dx),
    .select_dy           (select_dy),
    .entry_raw_sad       (entry_raw_sad),
    .entry_vector        (entry_vector)
  );

  // Results
  // res_valid and res_data come straight from the correction's registers and
  // res_ready reaches only its handshake registers and the taken flag. An
  // MBIST run is accepted only while the correction is idle and no search can
  // start, so no result is offered during the hold and no gate is needed.
  assign res_valid   = correction_res_valid;
  assign result_fire = res_valid & res_ready;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    result_in_hold : assert (!(mbist_hold && correction_res_valid))
      else $error("%m: result offered during the MBIST hold");
  end
`endif

  correction u_correction (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .load_valid             (load_valid),
    .load_ready             (load_ready),
    .load_raw_sad           (entry_raw_sad),
    .load_vector            (entry_vector),
    .load_mb_x              (mb_x),
    .load_mb_y              (mb_y),
    .load_frame             (frame),
    .load_lambda            (lambda),
    .load_left_avail        (left_avail),
    .load_above_avail       (above_avail),
    .load_above_left_avail  (above_left_avail),
    .load_above_right_avail (above_right_avail),
    .load_above_left        (above_left),
    .load_above             (above),
    .load_above_right       (above_right),
    .fv_wanted              (fv_wanted),
    .fv_take                (fv_take),
    .fv_data                (fv_data),
    .res_valid              (correction_res_valid),
    .res_ready              (res_ready),
    .res_data               (res_data),
    .busy                   (correction_busy)
  );

  // ---------------------------------------------------------------------------
  // Final vectors and neighbor-vector row
  // ---------------------------------------------------------------------------

  nv_row u_nv_row (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fv_data          (fv_data),
    .fv_valid         (fv_valid),
    .fv_ready         (fv_ready),
    .hold_core        (mbist_hold),
    .fv_wanted        (fv_wanted),
    .fv_take          (fv_take),
    .load_fire        (load_fire),
    .load_column      (mb_x),
    .load_row_end     (row_end),
    .result_fire      (result_fire),
    .result_slot_free (result_slot_free),
    .fv_count         (fv_count),
    .mb_count         (mb_count),
    .nv_a_en          (nv_a_en),
    .nv_a_addr        (nv_a_addr),
    .nv_a_din         (nv_a_din)
  );

endmodule
