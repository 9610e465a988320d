# ------------------------------------------------------------------------------
# flop_off_chain.def  Chains of two flops, spare flops and one register off them
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2697120 1651860 ) ;
COMPONENTS 36 ;
    - chain0_a sg13g2_sdfrbpq_1 + PLACED ( 1000000 15120 ) N ;
    - chain0_b sg13g2_sdfrbpq_1 + PLACED ( 1000000 18900 ) FS ;
    - chain1_a sg13g2_sdfrbpq_1 + PLACED ( 1020000 15120 ) N ;
    - chain1_b sg13g2_sdfrbpq_1 + PLACED ( 1020000 18900 ) FS ;
    - chain2_a sg13g2_sdfrbpq_1 + PLACED ( 1040000 15120 ) N ;
    - chain2_b sg13g2_sdfrbpq_1 + PLACED ( 1040000 18900 ) FS ;
    - chain3_a sg13g2_sdfrbpq_1 + PLACED ( 1060000 15120 ) N ;
    - chain3_b sg13g2_sdfrbpq_1 + PLACED ( 1060000 18900 ) FS ;
    - chain4_a sg13g2_sdfrbpq_1 + PLACED ( 1080000 15120 ) N ;
    - chain4_b sg13g2_sdfrbpq_1 + PLACED ( 1080000 18900 ) FS ;
    - chain5_a sg13g2_sdfrbpq_1 + PLACED ( 1100000 15120 ) N ;
    - chain5_b sg13g2_sdfrbpq_1 + PLACED ( 1100000 18900 ) FS ;
    - chain6_a sg13g2_sdfrbpq_1 + PLACED ( 1120000 15120 ) N ;
    - chain6_b sg13g2_sdfrbpq_1 + PLACED ( 1120000 18900 ) FS ;
    - chain7_a sg13g2_sdfrbpq_1 + PLACED ( 1140000 15120 ) N ;
    - chain7_b sg13g2_sdfrbpq_1 + PLACED ( 1140000 18900 ) FS ;
    - chain8_a sg13g2_sdfrbpq_1 + PLACED ( 1160000 15120 ) N ;
    - chain8_b sg13g2_sdfrbpq_1 + PLACED ( 1160000 18900 ) FS ;
    - chain9_a sg13g2_sdfrbpq_1 + PLACED ( 1180000 15120 ) N ;
    - chain9_b sg13g2_sdfrbpq_1 + PLACED ( 1180000 18900 ) FS ;
    - chain10_a sg13g2_sdfrbpq_1 + PLACED ( 1200000 15120 ) N ;
    - chain10_b sg13g2_sdfrbpq_1 + PLACED ( 1200000 18900 ) FS ;
    - chain11_a sg13g2_sdfrbpq_1 + PLACED ( 1220000 15120 ) N ;
    - chain11_b sg13g2_sdfrbpq_1 + PLACED ( 1220000 18900 ) FS ;
    - chain12_a sg13g2_sdfrbpq_1 + PLACED ( 1240000 15120 ) N ;
    - chain12_b sg13g2_sdfrbpq_1 + PLACED ( 1240000 18900 ) FS ;
    - chain13_a sg13g2_sdfrbpq_1 + PLACED ( 1260000 15120 ) N ;
    - chain13_b sg13g2_sdfrbpq_1 + PLACED ( 1260000 18900 ) FS ;
    - chain14_a sg13g2_sdfrbpq_1 + PLACED ( 1280000 15120 ) N ;
    - chain14_b sg13g2_sdfrbpq_1 + PLACED ( 1280000 18900 ) FS ;
    - chain15_a sg13g2_sdfrbpq_1 + PLACED ( 1300000 15120 ) N ;
    - chain15_b sg13g2_sdfrbpq_1 + PLACED ( 1300000 18900 ) FS ;
    - spare_0_0_tielo0 sg13g2_tielo + FIXED ( 1400000 15120 ) N ;
    - spare_0_0_dff0 sg13g2_sdfrbpq_1 + FIXED ( 1400000 18900 ) FS ;
    - spare_0_0_dff1 sg13g2_sdfrbpq_1 + FIXED ( 1420000 18900 ) FS ;
    - u_axil_regs\/old_q sg13g2_sdfrbpq_1 + PLACED ( 1440000 18900 ) FS ;
END COMPONENTS
PINS 32 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1000000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1000960 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1020000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1020960 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1040000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1040960 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1060000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1060960 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1080000 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1080960 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1100000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1100960 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1120000 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1120960 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1140000 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1140960 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1160000 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1160960 360 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1180000 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1180960 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1200000 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1200960 360 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1220000 360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1220960 360 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1240000 360 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1240960 360 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1260000 360 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1260960 360 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1280000 360 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1280960 360 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1300000 360 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1300960 360 ) N ;
END PINS
NETS 49 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SCD ) ;
    - chain0_mid ( chain0_a Q ) ( chain0_b SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_b Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SCD ) ;
    - chain1_mid ( chain1_a Q ) ( chain1_b SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_b Q ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_a SCD ) ;
    - chain2_mid ( chain2_a Q ) ( chain2_b SCD ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_b Q ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_a SCD ) ;
    - chain3_mid ( chain3_a Q ) ( chain3_b SCD ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_b Q ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_a SCD ) ;
    - chain4_mid ( chain4_a Q ) ( chain4_b SCD ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_b Q ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_a SCD ) ;
    - chain5_mid ( chain5_a Q ) ( chain5_b SCD ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_b Q ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_a SCD ) ;
    - chain6_mid ( chain6_a Q ) ( chain6_b SCD ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain6_b Q ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_a SCD ) ;
    - chain7_mid ( chain7_a Q ) ( chain7_b SCD ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain7_b Q ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_a SCD ) ;
    - chain8_mid ( chain8_a Q ) ( chain8_b SCD ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain8_b Q ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_a SCD ) ;
    - chain9_mid ( chain9_a Q ) ( chain9_b SCD ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain9_b Q ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_a SCD ) ;
    - chain10_mid ( chain10_a Q ) ( chain10_b SCD ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain10_b Q ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_a SCD ) ;
    - chain11_mid ( chain11_a Q ) ( chain11_b SCD ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain11_b Q ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_a SCD ) ;
    - chain12_mid ( chain12_a Q ) ( chain12_b SCD ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain12_b Q ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_a SCD ) ;
    - chain13_mid ( chain13_a Q ) ( chain13_b SCD ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain13_b Q ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_a SCD ) ;
    - chain14_mid ( chain14_a Q ) ( chain14_b SCD ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain14_b Q ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_a SCD ) ;
    - chain15_mid ( chain15_a Q ) ( chain15_b SCD ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain15_b Q ) ;
    - spare_0_0_tie ( spare_0_0_tielo0 L_LO ) ( spare_0_0_dff0 SCD ) ( spare_0_0_dff1 SCD ) ( u_axil_regs\/old_q SCD ) ;
END NETS
END DESIGN
