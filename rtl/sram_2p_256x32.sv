// =============================================================================
// sram_2p_256x32.sv
// Two-port 256x32 SRAM macro wrapper
// =============================================================================

module sram_2p_256x32 (
  input  logic        clk,

  // Functional write and read
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_dout,

  // Test
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  output logic [31:0] a_dout
);

  logic bist_en_q;
  logic bist_en_last_q;
  logic mode_change;
  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic b_bist_men;

  // BIST enable
  // Both registers take the collar's value on every edge, the first during
  // reset, so they need no reset of their own.
  always_ff @(posedge clk) begin
    bist_en_q      <= bist_en;
    bist_en_last_q <= bist_en_q;
  end

  // No access in the cycle before or after BIST_EN changes
  assign mode_change = (bist_en != bist_en_q) | (bist_en_q != bist_en_last_q);

  assign a_men      = a_en & ~mode_change;
  assign b_men      = b_en & ~mode_change;
  assign a_bist_men = bist_a_men & ~mode_change;
  assign b_bist_men = bist_b_men & ~mode_change;

  // Macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Same-address write and read
  // The macro has no conflict handling, so the writer of port A must never
  // hit the address that port B reads in the same cycle.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    same_address : assert (!(a_men && b_men && !bist_en_q && a_addr == b_addr))
      else $error("%m: port A write and port B read of address 0x%02h in one cycle", a_addr);
  end
`endif

endmodule
