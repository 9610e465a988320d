VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1219200 400000 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 388080 N DO 2500 BY 1 STEP 480 0 ;
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 209600 0 ) ( 209600 400000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 609600 0 ) ( 609600 400000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 1009600 0 ) ( 1009600 400000 ) ;
END SPECIALNETS
PINS 0 ;
END PINS
END DESIGN
