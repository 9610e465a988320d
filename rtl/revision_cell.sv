// =============================================================================
// revision_cell.sv
// One layout revision bit on a tie cell pair
// =============================================================================

module revision_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties are always placed, so that a metal change can move the bit
  // from one to the other without a new cell.
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
