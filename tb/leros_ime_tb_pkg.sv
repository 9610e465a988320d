// =============================================================================
// leros_ime_tb_pkg.sv
// Register map and TAP codes for the testbench
// =============================================================================

package leros_ime_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  REG_ID        = 8'h00;
  localparam logic [7:0]  REG_CTRL      = 8'h04;
  localparam logic [7:0]  REG_FRAME     = 8'h08;
  localparam logic [7:0]  REG_LAMBDA    = 8'h0C;
  localparam logic [7:0]  REG_STATUS    = 8'h10;
  localparam logic [7:0]  REG_MB_COUNT  = 8'h14;
  localparam logic [7:0]  REG_PARAMS    = 8'h18;

  localparam logic [31:0] ID_VALUE      = 32'h4C49_4D45;
  localparam logic [31:0] CTRL_RESET    = 32'h0000_0000;
  localparam logic [31:0] FRAME_RESET   = 32'h0000_2C4F;
  localparam logic [31:0] LAMBDA_RESET  = 32'h0000_0004;

  localparam logic [31:0] CTRL_MASK     = 32'h0000_0001;
  localparam logic [31:0] FRAME_MASK    = 32'h0000_FFFF;
  localparam logic [31:0] LAMBDA_MASK   = 32'h0000_00FF;

  typedef enum int {
    TOGETHER,
    ADDRESS_FIRST,
    DATA_FIRST
  } write_order_t;

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h11E1_E001;

endpackage
