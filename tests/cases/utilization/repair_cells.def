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
COMPONENTS 24 ;
    - u_tracker\/raw_q\[0\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[1\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[2\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[3\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[4\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[5\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[6\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[7\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[8\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[9\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[10\] sg13g2_sdfrbp_1 ;
    - u_tracker\/raw_q\[11\] sg13g2_sdfrbp_1 ;
    - _0010_ sg13g2_xor2_1 ;
    - _0011_ sg13g2_xor2_1 ;
    - _0012_ sg13g2_xor2_1 ;
    - _0013_ sg13g2_xor2_1 ;
    - _0014_ sg13g2_xor2_1 ;
    - _0015_ sg13g2_xor2_1 ;
    - _0020_ sg13g2_a21oi_1 ;
    - _0021_ sg13g2_a21oi_1 ;
    - _0022_ sg13g2_a21oi_1 ;
    - _0030_ sg13g2_inv_1 ;
    - _0031_ sg13g2_inv_1 ;
    - rebuffer7 sg13g2_buf_2 ;
END COMPONENTS
END DESIGN
