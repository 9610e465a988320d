VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - CLOCK_2W2S
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - root_buf sg13g2_buf_16 + PLACED ( 10000 10000 ) N ;
    - leaf_buf sg13g2_buf_8 + PLACED ( 30000 10000 ) N ;
    - flop_a sg13g2_dfrbpq_1 + PLACED ( 50000 10000 ) N ;
    - flop_b sg13g2_dfrbpq_1 + PLACED ( 60000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( root_buf A ) + USE CLOCK + NONDEFAULTRULE CLOCK_2W2S ;
    - clk_trunk ( root_buf X ) ( leaf_buf A ) + USE CLOCK + NONDEFAULTRULE CLOCK_2W2S ;
    - clk_leaf ( leaf_buf X ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK + NONDEFAULTRULE CLOCK_2W2S ;
END NETS
END DESIGN
