// =============================================================================
// unreset_valid.sv
// Block whose res_valid register has no reset
// =============================================================================

module leros_ime (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input  [63:0]  cur_tdata,
  input          cur_tvalid,
  output         cur_tready,
  input          cur_tlast,
  input          cur_tuser,
  input  [63:0]  ref_tdata,
  input          ref_tvalid,
  output         ref_tready,
  input          ref_tlast,
  input          ref_tuser,
  input  [63:0]  fv_data,
  input          fv_valid,
  output         fv_ready,
  output [127:0] res_data,
  output         res_valid,
  input          res_ready,
  output         axil_aclk,
  input          axil_aresetn,
  input  [7:0]   axil_awaddr,
  input          axil_awvalid,
  output         axil_awready,
  input  [31:0]  axil_wdata,
  input  [3:0]   axil_wstrb,
  input          axil_wvalid,
  output         axil_wready,
  output [1:0]   axil_bresp,
  output         axil_bvalid,
  input          axil_bready,
  input  [7:0]   axil_araddr,
  input          axil_arvalid,
  output         axil_arready,
  output [31:0]  axil_rdata,
  output [1:0]   axil_rresp,
  output         axil_rvalid,
  input          axil_rready,
  input          tck,
  input          tms,
  input          tdi,
  output         tdo,
  input          trst_n
);

  logic valid_q;

  always_ff @(posedge clk) begin
    if (res_ready) begin
      valid_q <= 1'b0;
    end
  end

  assign res_valid = valid_q;
  assign scan_out  = '0;
  assign cur_tready   = 1'b0;
  assign ref_tready   = 1'b0;
  assign fv_ready     = 1'b0;
  assign res_data     = '0;
  assign axil_aclk    = 1'b0;
  assign axil_awready = 1'b0;
  assign axil_wready  = 1'b0;
  assign axil_bresp   = 2'b00;
  assign axil_bvalid  = 1'b0;
  assign axil_arready = 1'b0;
  assign axil_rdata   = '0;
  assign axil_rresp   = 2'b00;
  assign axil_rvalid  = 1'b0;
  assign tdo          = 1'b0;

endmodule
