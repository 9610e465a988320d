// =============================================================================
// axil_regs.sv
// AXI4-Lite register file
// =============================================================================

module axil_regs (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        scan_en,

  // Write address
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,

  // Write data
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,

  // Write response
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,

  // Read address
  input  logic [7:0]  axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,

  // Read data
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // Configuration
  output logic        cfg_enable,
  output logic [7:0]  cfg_width_m1,
  output logic [7:0]  cfg_height_m1,
  output logic [7:0]  cfg_lambda,

  // Core state, clk domain
  input  logic [3:0]  status,
  input  logic [31:0] mb_count,
  input  logic [15:0] params
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0]  WORD_ID       = 6'h00;
  localparam logic [5:0]  WORD_CTRL     = 6'h01;
  localparam logic [5:0]  WORD_FRAME    = 6'h02;
  localparam logic [5:0]  WORD_LAMBDA   = 6'h03;
  localparam logic [5:0]  WORD_STATUS   = 6'h04;
  localparam logic [5:0]  WORD_MB_COUNT = 6'h05;
  localparam logic [5:0]  WORD_PARAMS   = 6'h06;

  localparam logic [31:0] ID_VALUE      = 32'h4C49_4D45;
  localparam logic [7:0]  WIDTH_RESET   = 8'h4F;
  localparam logic [7:0]  HEIGHT_RESET  = 8'h2C;
  localparam logic [7:0]  LAMBDA_RESET  = 8'h04;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [5:0]  write_word_q;
  logic [15:0] write_data_q;
  logic [1:0]  write_strobe_q;
  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;

  assign aw_take   = axil_awvalid & awready_q;
  assign w_take    = axil_wvalid & wready_q;
  assign write_now = aw_held_q & w_held_q & ~bvalid_q;

  assign aw_held_next = aw_take | (aw_held_q & ~write_now);
  assign w_held_next  = w_take | (w_held_q & ~write_now);

  // Ready is registered so that it stays low for the whole reset
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next;
      wready_q  <= ~w_held_next;
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
      bvalid_q  <= write_now | (bvalid_q & ~axil_bready);
    end
  end

  // Held address and data
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      write_word_q   <= '0;
      write_data_q   <= '0;
      write_strobe_q <= '0;
    end else begin
      if (aw_take) begin
        write_word_q <= axil_awaddr[7:2];
      end
      if (w_take) begin
        write_data_q   <= axil_wdata[15:0];
        write_strobe_q <= axil_wstrb[1:0];
      end
    end
  end

  assign axil_awready = awready_q;
  assign axil_wready  = wready_q;
  assign axil_bvalid  = bvalid_q;
  assign axil_bresp   = 2'b00;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic       enable_q;
  logic [7:0] width_m1_q;
  logic [7:0] height_m1_q;
  logic [7:0] lambda_q;
  logic       width_write;
  logic       height_write;
  logic       lambda_write;
  logic       width_clk;
  logic       height_clk;
  logic       lambda_clk;

  assign width_write  = write_now & (write_word_q == WORD_FRAME) & write_strobe_q[0];
  assign height_write = write_now & (write_word_q == WORD_FRAME) & write_strobe_q[1];
  assign lambda_write = write_now & (write_word_q == WORD_LAMBDA) & write_strobe_q[0];

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      enable_q <= 1'b0;
    end else if (write_now && write_word_q == WORD_CTRL && write_strobe_q[0]) begin
      enable_q <= write_data_q[0];
    end
  end

  // Byte-wide fields, one gate each on the register file clock
  // Each gate also opens while lite_rst_n is low, so that the bytes take their
  // non-zero reset values at the clock edges of a reset that has no edge of
  // its own in a two-state simulation.
  clock_gate u_width_clock_gate (
    .clk         (lite_clk),
    .enable      (width_write | ~lite_rst_n),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  clock_gate u_height_clock_gate (
    .clk         (lite_clk),
    .enable      (height_write | ~lite_rst_n),
    .test_enable (scan_en),
    .gated_clk   (height_clk)
  );

  clock_gate u_lambda_clock_gate (
    .clk         (lite_clk),
    .enable      (lambda_write | ~lite_rst_n),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge width_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      width_m1_q <= WIDTH_RESET;
    end else begin
      width_m1_q <= write_data_q[7:0];
    end
  end

  always_ff @(posedge height_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      height_m1_q <= HEIGHT_RESET;
    end else begin
      height_m1_q <= write_data_q[15:8];
    end
  end

  always_ff @(posedge lambda_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      lambda_q <= LAMBDA_RESET;
    end else begin
      lambda_q <= write_data_q[7:0];
    end
  end

  assign cfg_enable    = enable_q;
  assign cfg_width_m1  = width_m1_q;
  assign cfg_height_m1 = height_m1_q;
  assign cfg_lambda    = lambda_q;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        ar_take;
  logic        rvalid_next;
  logic [7:0]  revision;

  // Layout revision
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_cell #(
      .VALUE (leros_ime_pkg::LAYOUT_REVISION[bit_index])
    ) u_revision (
      .value (revision[bit_index])
    );
  end

  // Read mux
  // status and mb_count come from clk flops and are timed as single-cycle
  // paths, because lite_clk is divided from clk with a fixed phase.
  always_comb begin
    case (axil_araddr[7:2])
      WORD_ID:       read_value = ID_VALUE;
      WORD_CTRL:     read_value = {31'b0, enable_q};
      WORD_FRAME:    read_value = {16'b0, height_m1_q, width_m1_q};
      WORD_LAMBDA:   read_value = {24'b0, lambda_q};
      WORD_STATUS:   read_value = {28'b0, status};
      WORD_MB_COUNT: read_value = mb_count;
      WORD_PARAMS:   read_value = {8'b0, revision, params};
      default:       read_value = '0;
    endcase
  end

  assign ar_take     = axil_arvalid & arready_q;
  assign rvalid_next = ar_take | (rvalid_q & ~axil_rready);

  // A read taken in the cycle of a register write returns the old value
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rdata_q   <= '0;
    end else begin
      arready_q <= ~rvalid_next;
      rvalid_q  <= rvalid_next;
      if (ar_take) begin
        rdata_q <= read_value;
      end
    end
  end

  assign axil_arready = arready_q;
  assign axil_rvalid  = rvalid_q;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = 2'b00;

endmodule
