// =============================================================================
// unloaded_gates.v
// Old data path and port buffer left without loads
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
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire net10;
 wire \rdata_d[0] ;

 // Register, data gate and port buffers
 sg13g2_nand2_1 _101_ (.A(axil_wdata[0]),
    .B(axil_wdata[1]),
    .Y(\rdata_d[0] ));
 sg13g2_dfrbpq_1 \u_axil_regs/rdata_q[0]$_DFF_PN0_  (.CLK(clk),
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

 // Old data path with its hold buffer
 sg13g2_a22oi_1 _090_ (.A1(axil_wdata[0]),
    .A2(net1),
    .B1(axil_wdata[1]),
    .B2(net1),
    .Y(net3));
 sg13g2_nand2_1 _091_ (.A(net3),
    .B(axil_wdata[1]),
    .Y(net4));
 sg13g2_dlygate4sd3_1 hold1 (.A(net4),
    .X(net5));
 sg13g2_antennanp ANTENNA_1 (.A(net5));

 // Buffer behind a tie cell
 sg13g2_tiehi _103_ (.L_HI(net6));
 sg13g2_buf_1 rebuffer7 (.A(net6),
    .X(net7));

 // Inverter loop
 sg13g2_inv_1 _092_ (.A(net8),
    .Y(net9));
 sg13g2_inv_1 _093_ (.A(net9),
    .Y(net8));
 sg13g2_inv_1 _094_ (.A(net9),
    .Y(net10));
 sg13g2_fill_1 FILLER_0_1 ();
endmodule
