// =============================================================================
// sg13g2_tielo.sv
// Simulation model of the kit's low tie cell
// =============================================================================

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
