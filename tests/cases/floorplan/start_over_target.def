VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2697120 1651860 ) ;
COMPONENTS 24 ;
    - u_macro_0 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_1 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_2 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_3 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_4 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_5 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_6 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_7 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_8 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_9 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_10 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_11 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_12 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_13 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_14 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_15 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_16 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_17 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_18 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_19 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_20 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_21 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_22 RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_macro_23 RM_IHPSG13_2P_256x32_c2_bm_bist ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
