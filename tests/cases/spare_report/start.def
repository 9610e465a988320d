# ------------------------------------------------------------------------------
# start.def  The same cells unplaced, after the scan swap
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68160 60480 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_tracker\/raw_q\[0\] sg13g2_dfrbpq_1 ;
    - u_tracker\/raw_q\[1\] sg13g2_dfrbpq_1 ;
    - _0010_ sg13g2_xor2_1 ;
    - clkbuf_leaf_0_clk sg13g2_buf_4 ;
    - spare_0_0_dff0 sg13g2_sdfrbpq_1 ;
    - spare_0_0_inv0 sg13g2_inv_1 ;
    - spare_0_0_gate0 sg13g2_slgcp_1 ;
    - spare_0_0_tielo0 sg13g2_tielo ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( u_tracker\/raw_q\[0\] CLK ) ( u_tracker\/raw_q\[1\] CLK ) ( clkbuf_leaf_0_clk A ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( spare_0_0_dff0 CLK ) ( spare_0_0_gate0 CLK ) ;
    - spare_0_0_tie ( spare_0_0_tielo0 L_LO ) ( spare_0_0_dff0 D ) ( spare_0_0_dff0 SCD ) ( spare_0_0_dff0 SCE )
      ( spare_0_0_dff0 RESET_B ) ( spare_0_0_inv0 A ) ( spare_0_0_gate0 GATE ) ( spare_0_0_gate0 SCE ) ;
    - _0001_ ( _0010_ X ) ;
END NETS
END DESIGN
