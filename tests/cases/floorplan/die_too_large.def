# ------------------------------------------------------------------------------
# die_too_large.def  Outline over the die area bound
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2760000 1689660 ) ;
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
PINS 0 ;
END PINS
END DESIGN
