// =============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Scan takes the reset straight from the port. released is low whenever
  // rst_n_in is, so this AND-OR equals a multiplexer and cannot glitch.
  assign rst_n_out = released | (test_mode & rst_n_in);

endmodule
