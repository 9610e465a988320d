// =============================================================================
// spare_off_chain.v
// Two-flop chains, two spare flops and a retired one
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

  wire chain0_mid;
  wire chain1_mid;
  wire chain2_mid;
  wire chain3_mid;
  wire chain4_mid;
  wire chain5_mid;
  wire chain6_mid;
  wire chain7_mid;
  wire chain8_mid;
  wire chain9_mid;
  wire chain10_mid;
  wire chain11_mid;
  wire chain12_mid;
  wire chain13_mid;
  wire chain14_mid;
  wire chain15_mid;
  wire spare_0_0_tie;

  sg13g2_sdfrbpq_1 \chain0_a  (.Q(chain0_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain0_b  (.Q(scan_out[0]), .CLK(clk), .RESET_B(rst_n), .SCD(chain0_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain1_a  (.Q(chain1_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[1]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain1_b  (.Q(scan_out[1]), .CLK(clk), .RESET_B(rst_n), .SCD(chain1_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain2_a  (.Q(chain2_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[2]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain2_b  (.Q(scan_out[2]), .CLK(clk), .RESET_B(rst_n), .SCD(chain2_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain3_a  (.Q(chain3_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[3]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain3_b  (.Q(scan_out[3]), .CLK(clk), .RESET_B(rst_n), .SCD(chain3_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain4_a  (.Q(chain4_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[4]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain4_b  (.Q(scan_out[4]), .CLK(clk), .RESET_B(rst_n), .SCD(chain4_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain5_a  (.Q(chain5_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[5]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain5_b  (.Q(scan_out[5]), .CLK(clk), .RESET_B(rst_n), .SCD(chain5_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain6_a  (.Q(chain6_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[6]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain6_b  (.Q(scan_out[6]), .CLK(clk), .RESET_B(rst_n), .SCD(chain6_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain7_a  (.Q(chain7_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[7]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain7_b  (.Q(scan_out[7]), .CLK(clk), .RESET_B(rst_n), .SCD(chain7_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain8_a  (.Q(chain8_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[8]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain8_b  (.Q(scan_out[8]), .CLK(clk), .RESET_B(rst_n), .SCD(chain8_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain9_a  (.Q(chain9_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[9]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain9_b  (.Q(scan_out[9]), .CLK(clk), .RESET_B(rst_n), .SCD(chain9_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain10_a  (.Q(chain10_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[10]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain10_b  (.Q(scan_out[10]), .CLK(clk), .RESET_B(rst_n), .SCD(chain10_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain11_a  (.Q(chain11_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[11]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain11_b  (.Q(scan_out[11]), .CLK(clk), .RESET_B(rst_n), .SCD(chain11_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain12_a  (.Q(chain12_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[12]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain12_b  (.Q(scan_out[12]), .CLK(clk), .RESET_B(rst_n), .SCD(chain12_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain13_a  (.Q(chain13_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[13]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain13_b  (.Q(scan_out[13]), .CLK(clk), .RESET_B(rst_n), .SCD(chain13_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain14_a  (.Q(chain14_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[14]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain14_b  (.Q(scan_out[14]), .CLK(clk), .RESET_B(rst_n), .SCD(chain14_mid), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain15_a  (.Q(chain15_mid), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[15]), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \chain15_b  (.Q(scan_out[15]), .CLK(clk), .RESET_B(rst_n), .SCD(chain15_mid), .D(1'b0), .SCE(scan_en));

  sg13g2_tielo spare_0_0_tielo0 (.L_LO(spare_0_0_tie));
  sg13g2_sdfrbpq_1 spare_0_0_dff0 (.CLK(clk), .RESET_B(spare_0_0_tie), .SCD(spare_0_0_tie), .D(spare_0_0_tie), .SCE(spare_0_0_tie));
  sg13g2_sdfrbpq_1 spare_0_0_dff1 (.CLK(clk), .RESET_B(spare_0_0_tie), .SCD(spare_0_0_tie), .D(spare_0_0_tie), .SCE(spare_0_0_tie));
  sg13g2_sdfrbpq_1 \u_axil_regs/old_q  (.CLK(spare_0_0_tie), .RESET_B(spare_0_0_tie), .SCD(spare_0_0_tie), .D(spare_0_0_tie), .SCE(spare_0_0_tie));

  assign res_valid = 1'b0;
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
