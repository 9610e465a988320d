# ------------------------------------------------------------------------------
# pin_wrong_side.def  Macro rows with fv_data[0] on the west edge
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2694240 1689660 ) ;
COMPONENTS 14 ;
    - u_nv_0\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 1368360 ) FS ;
    - u_nv_1\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 717600 1368360 ) FS ;
    - u_win_0\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 1224720 ) N ;
    - u_win_2\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 717600 1224720 ) N ;
    - u_win_4\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 914760 ) FS ;
    - u_win_6\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 717600 914760 ) FS ;
    - u_win_1\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 771120 ) N ;
    - u_win_3\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 717600 771120 ) N ;
    - u_win_5\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 461160 ) FS ;
    - u_win_7\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 717600 461160 ) FS ;
    - u_cur_0\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 317520 ) N ;
    - u_cur_1\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 717600 317520 ) N ;
    - u_cur_2\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 7560 ) FS ;
    - u_cur_3\/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 717600 7560 ) FS ;
END COMPONENTS
PINS 5 ;
    - fv_data[0] + NET fv_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1200210 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2693880 400050 ) N ;
    - cur_tvalid + NET cur_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 230010 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2047440 360 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1800240 1689300 ) N ;
END PINS
END DESIGN
