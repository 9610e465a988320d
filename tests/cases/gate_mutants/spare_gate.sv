// =============================================================================
// spare_gate.sv
// Clock gate whose registers nothing reads
// =============================================================================

module spare_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en
);

  logic       enable_q;
  logic       spare_clk;
  logic [7:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ~enable_q;
    end
  end

  clock_gate u_spare_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 8'd1;
    end
  end

endmodule

bind leros_ime spare_gate u_spare_gate (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en)
);
