module leros_ime(clk, scan_en, d, q, pin);
  input clk;
  input scan_en;
  input d;
  output [1:0] q;
  output pin;
  wire _000_;
  wire _001_;
  wire _002_;
  sg13g2_slgcp_1 \u_unit/u_bank_clock_gate/u_cell  (
    .GCLK(_000_),
    .CLK(clk),
    .GATE(_001_),
    .SCE(scan_en)
  );
  sg13g2_buf_2 \u_unit/clock_buffer  (
    .X(_002_),
    .A(_000_)
  );
  sg13g2_dfrbpq_1 \u_unit/enable_q$_DFF_PN0_  (
    .Q(_001_),
    .CLK(clk),
    .D(d),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_unit/bank_q[0]$_DFF_PN0_  (
    .Q(q[0]),
    .CLK(_002_),
    .D(d),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_unit/bank_q[1]$_DFF_PN0_  (
    .Q(q[1]),
    .CLK(_000_),
    .D(d),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_pins/pin_q$_DFF_P_  (
    .Q(pin),
    .CLK(clk),
    .D(d),
    .RESET_B(1'b1)
  );
endmodule
