// =============================================================================
// sg13g2_buf_4.sv
// Simulation model of the kit's buffer cell
// =============================================================================

module sg13g2_buf_4 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
