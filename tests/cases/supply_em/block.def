VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 388080 N DO 2000 BY 1 STEP 480 0 ;
VIAS 2 ;
    - via4_5_2810_3000_6_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 205 50 205  + ROWCOL 6 6  ;
    - via5_6_6000_3000_3_6_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 450 690 420  + ROWCOL 3 6  ;
END VIAS
COMPONENTS 1 ;
    - u_win_0/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD_1 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 500000 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 500000 395000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD_1 ) ( * VDD! ) + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 500000 0 ) ( 500000 400000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 10000 80000 ) ( 712800 80000 )
      NEW Metal4 0 + SHAPE STRIPE ( 100000 80000 ) via4_5_2810_3000_6_6_480_480
      NEW Metal5 0 + SHAPE STRIPE ( 500000 80000 ) via5_6_6000_3000_3_6_840_840 ;
END SPECIALNETS
END DESIGN
