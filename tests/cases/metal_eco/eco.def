VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
ROW ROW_0 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 11340 FS DO 125 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - spare_0_0_tielo0 sg13g2_tielo + FIXED ( 40320 3780 ) FS ;
    - spare_0_0_inv0 sg13g2_inv_1 + FIXED ( 41280 3780 ) FS ;
    - spare_0_0_inv1 sg13g2_inv_1 + FIXED ( 42240 3780 ) FS ;
    - spare_0_0_dff0 sg13g2_sdfrbpq_1 + FIXED ( 40320 7560 ) N ;
    - spare_0_0_gate0 sg13g2_slgcp_1 + FIXED ( 40320 11340 ) FS ;
    - spare_0_0_diode0 sg13g2_antennanp + FIXED ( 43200 3780 ) FS ;
    - u_axil_regs\/g_revision\[0\].u_revision\/u_high sg13g2_tiehi + PLACED ( 4800 3780 ) FS ;
    - u_axil_regs\/g_revision\[0\].u_revision\/u_low sg13g2_tielo + PLACED ( 5760 3780 ) FS ;
    - u_axil_regs\/read_q\[16\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 7200 7560 ) N ;
    - _100_ sg13g2_buf_1 + PLACED ( 20160 3780 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 30240 3780 ) FS ;
    - u_nv_row\/u_count_low_clock_gate\/u_cell sg13g2_slgcp_1 + PLACED ( 24000 11340 ) FS ;
    - u_nv_row\/count_low_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 28800 7560 ) N ;
    - u_nv_row\/count_low_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 34560 7560 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 33600 3780 ) FS ;
    - _103_ sg13g2_inv_1 + PLACED ( 36000 3780 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 0 3780 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 15120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 20160 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 25200 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 60000 15120 ) N ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( spare_0_0_gate0 CLK ) ( u_nv_row\/u_count_low_clock_gate\/u_cell CLK ) ( u_axil_regs\/read_q\[16\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED Metal3 ( 0 15120 ) ( 40560 * ) ;
    - scan_en ( PIN scan_en ) ( u_nv_row\/u_count_low_clock_gate\/u_cell SCE ) ( u_nv_row\/count_low_q\[0\]$_DFF_P_ SCE ) ( spare_0_0_dff0 SCE ) ( spare_0_0_gate0 SCE ) ( u_axil_regs\/read_q\[16\]$_DFF_P_ SCE ) + USE SIGNAL
      + ROUTED Metal3 ( 0 20160 ) ( 40560 * ) ;
    - rst_n ( PIN rst_n ) ( u_nv_row\/count_low_q\[0\]$_DFF_P_ RESET_B ) ( spare_0_0_dff0 RESET_B ) ( u_axil_regs\/read_q\[16\]$_DFF_P_ RESET_B ) + USE SIGNAL
      + ROUTED Metal4 ( 0 25200 ) ( 40560 * ) NEW Metal4 ( 40560 25200 ) Via3_XY ;
    - spare_0_0_tie ( spare_0_0_tielo0 L_LO ) ( u_nv_row\/count_low_q\[1\]$_DFF_P_ CLK ) ( u_nv_row\/count_low_q\[1\]$_DFF_P_ D ) ( u_nv_row\/count_low_q\[1\]$_DFF_P_ RESET_B ) ( u_nv_row\/count_low_q\[1\]$_DFF_P_ SCD ) ( u_nv_row\/count_low_q\[1\]$_DFF_P_ SCE ) + USE SIGNAL
      + ROUTED Metal2 ( 34800 8400 ) ( 40560 * ) ;
    - u_axil_regs\/revision\[0\] ( u_axil_regs\/g_revision\[0\].u_revision\/u_high L_HI ) ( u_axil_regs\/read_q\[16\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 4900 4000 ) ( * 7800 ) ;
    - _000_ ( _100_ X ) ( spare_0_0_inv0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 20400 4000 ) ( 41500 * ) NEW Metal1 ( 41500 4000 ) Via1_XY ;
    - _001_ ( _101_ Y ) ( PIN res_data[0] ) + USE SIGNAL
      + ROUTED Metal3 ( 30400 4000 ) ( 60000 15120 ) ;
    - _002_ ( u_nv_row\/count_low_q\[0\]$_DFF_P_ Q ) ( _102_ A ) ( spare_0_0_dff0 SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 29000 7800 ) ( * 4000 ) NEW Metal2 ( 29000 4000 ) ( 33800 * ) NEW Metal3 ( 29000 7800 ) ( 40600 * ) NEW Metal2 ( 29000 7800 ) Via2_YX ;
    - _003_ ( _102_ Y ) ( u_nv_row\/count_low_q\[0\]$_DFF_P_ D ) ( u_nv_row\/count_low_q\[0\]$_DFF_P_ SCD ) ( _101_ B ) ( _100_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 33800 4000 ) ( 29000 * ) ;
    - _004_ ( spare_0_0_dff0 Q ) ( _102_ B ) ( spare_0_0_dff0 D ) ( _103_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 34800 4000 ) ( 36200 * ) NEW Metal3 ( 34800 8200 ) ( 41800 * ) NEW Metal2 ( 34800 8200 ) ( * 4000 ) ;
    - _005_ ( u_axil_regs\/read_q\[16\]$_DFF_P_ Q ) ( u_axil_regs\/read_q\[16\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 7400 7800 ) ( 7600 * ) ;
    - _006_ ( _103_ Y ) ( u_nv_row\/u_count_low_clock_gate\/u_cell GATE ) ( spare_0_0_gate0 GATE ) + USE SIGNAL
      + ROUTED Metal3 ( 24400 11600 ) ( 40600 * ) ;
    - _007_ ( u_nv_row\/u_count_low_clock_gate\/u_cell GCLK ) ( u_nv_row\/count_low_q\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED Metal4 ( 24200 11500 ) ( 29000 * ) ;
    - eco_inverted ( spare_0_0_inv0 Y ) ( spare_0_0_inv1 A ) + USE SIGNAL
      + ROUTED Metal1 ( 41700 4000 ) ( 42400 * ) ;
    - eco_restored ( spare_0_0_inv1 Y ) ( _101_ A ) + USE SIGNAL
      + ROUTED Metal3 ( 42600 4400 ) ( 30400 * ) ;
    - eco_gated_clock ( spare_0_0_gate0 GCLK ) ( spare_0_0_dff0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 41000 11500 ) ( * 7800 ) ;
END NETS
END DESIGN
