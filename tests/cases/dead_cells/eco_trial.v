// =============================================================================
// eco_trial.v
// Spare cluster with a used pair and a retired gate
// =============================================================================

module leros_ime (clk,
    rst_n,
    res_valid,
    axil_wdata,
    axil_rdata);
 input clk;
 input rst_n;
 output res_valid;
 input [1:0] axil_wdata;
 output [1:0] axil_rdata;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire clknet_0_clk;
 wire \rdata_d[0] ;
 wire spare_0_0_tie;

 // Clock buffer, register and port buffers
 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_dfrbpq_1 \u_axil_regs/rdata_q[0]$_DFF_PN0_  (.CLK(clknet_0_clk),
    .D(\rdata_d[0] ),
    .RESET_B(rst_n),
    .Q(net1));
 sg13g2_buf_1 output1 (.A(net1),
    .X(axil_rdata[0]));
 sg13g2_buf_1 output2 (.A(net1),
    .X(res_valid));
 sg13g2_tielo _102_ (.L_LO(net2));
 sg13g2_buf_1 output3 (.A(net2),
    .X(axil_rdata[1]));

 // New data path through two used spare inverters
 sg13g2_nand2_1 _101_ (.A(axil_wdata[0]),
    .B(axil_wdata[1]),
    .Y(net3));
 sg13g2_inv_1 spare_0_0_inv0 (.A(net3),
    .Y(net4));
 sg13g2_inv_1 spare_0_0_inv1 (.A(net4),
    .Y(\rdata_d[0] ));

 // Retired gate of the old data path
 sg13g2_nor2_1 _100_ (.A(spare_0_0_tie),
    .B(spare_0_0_tie));

 // Unused spares of the cluster
 sg13g2_tielo spare_0_0_tielo0 (.L_LO(spare_0_0_tie));
 sg13g2_tiehi spare_0_0_tiehi0 ();
 sg13g2_nand2_1 spare_0_0_nand20 (.A(spare_0_0_tie),
    .B(spare_0_0_tie));
 sg13g2_buf_4 spare_0_0_buf0 (.A(spare_0_0_tie));
 sg13g2_sdfrbpq_1 spare_0_0_dff0 (.CLK(clknet_0_clk),
    .RESET_B(spare_0_0_tie),
    .SCD(spare_0_0_tie),
    .D(spare_0_0_tie),
    .SCE(spare_0_0_tie));
 sg13g2_slgcp_1 spare_0_0_gate0 (.GATE(spare_0_0_tie),
    .SCE(spare_0_0_tie),
    .CLK(clk));
 sg13g2_antennanp spare_0_0_diode0 ();
 sg13g2_fill_1 FILLER_0_1 ();
endmodule
