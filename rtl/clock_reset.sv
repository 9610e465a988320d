// =============================================================================
// clock_reset.sv
// Lite clock divider and reset synchronizers
// =============================================================================

module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_aresetn,
  input  logic test_mode,
  output logic lite_clk,
  output logic axil_aclk,
  output logic core_rst_n,
  output logic lite_rst_n
);

  logic lite_release_n;
  logic divider_rst_n;
  logic divide_q;
  logic divided_clk;

  // Core reset
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Divider reset
  // The divider is cleared only while both resets are asserted. Both are
  // synchronized on clk, because a synchronizer on the stopped lite clock
  // would never release.
  reset_sync u_divider_reset (
    .clk       (clk),
    .rst_n_in  (axil_aresetn),
    .test_mode (test_mode),
    .rst_n_out (lite_release_n)
  );

  assign divider_rst_n = core_rst_n | lite_release_n;

  // Divide by two
  always_ff @(posedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= ~divide_q;
    end
  end

  // The generated clock is defined on this buffer's output
  sg13g2_buf_4 u_lite_buf (
    .A (divide_q),
    .X (divided_clk)
  );

  assign axil_aclk = divided_clk;

  // Test clock multiplexer
  sg13g2_mux2_2 u_lite_mux (
    .A0 (divided_clk),
    .A1 (clk),
    .S  (test_mode),
    .X  (lite_clk)
  );

  // Register file reset
  reset_sync u_lite_reset (
    .clk       (lite_clk),
    .rst_n_in  (axil_aresetn),
    .test_mode (test_mode),
    .rst_n_out (lite_rst_n)
  );

endmodule
