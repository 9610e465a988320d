VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 167 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 4 ;
    - u_west_a sg13g2_inv_1 + PLACED ( 18240 7560 ) N ;
    - u_west_b sg13g2_inv_1 + PLACED ( 20640 7560 ) N ;
    - u_east_a sg13g2_inv_1 + PLACED ( 77760 7560 ) N ;
    - u_east_b sg13g2_inv_1 + PLACED ( 80640 7560 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 90240 11340 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 11340 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 80000 11340 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
END DESIGN
