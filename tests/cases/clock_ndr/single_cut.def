VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
VIAS 1 ;
    - trunk_via2 + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220
      + ENCLOSURE 105 50 105 50 + ROWCOL 2 1 ;
END VIAS
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - root_buf sg13g2_buf_16 + PLACED ( 10000 10080 ) N ;
    - flop_a sg13g2_dfrbpq_1 + PLACED ( 28000 10080 ) N ;
    - flop_b sg13g2_dfrbpq_1 + PLACED ( 50000 10080 ) N ;
    - leaf_buf sg13g2_buf_8 + PLACED ( 70000 10080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal3 ( -200 -200 ) ( 200 200 )
      + PLACED ( 200 24000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 13860 ) ( 100000 13860 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10080 ) ( 100000 10080 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( root_buf A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 200 24000 ) ( 20880 * )
      NEW Metal2 ( 20880 24000 ) ( * 12600 )
      NEW Metal2 TAPER ( 20880 12600 ) ( * 11760 )
      NEW Metal2 ( 20880 24000 ) trunk_via2
      NEW Metal1 TAPER ( 20880 11760 ) Via1_XY ;
    - clk_trunk ( root_buf X ) ( leaf_buf A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 TAPER ( 16000 12000 ) ( * 12600 )
      NEW Metal2 ( 16000 12600 ) ( * 20000 )
      NEW Metal3 ( 16000 20000 ) ( 71040 * )
      NEW Metal2 ( 71040 20000 ) ( * 12600 )
      NEW Metal2 TAPER ( 71040 12600 ) ( * 11760 )
      NEW Metal2 ( 16000 20000 ) trunk_via2
      NEW Metal2 ( 71040 20000 ) Via2_YX
      NEW Metal1 TAPER ( 16000 12000 ) Via1_XY
      NEW Metal1 TAPER ( 71040 11760 ) Via1_XY ;
    - clk_leaf ( leaf_buf X ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - data ( flop_a Q ) ( flop_b D ) + USE SIGNAL
      + ROUTED Metal2 ( 40600 12000 ) ( * 20780 )
      NEW Metal3 ( 40600 20780 ) ( 50400 * )
      NEW Metal2 ( 50400 20780 ) ( * 11560 )
      NEW Metal2 ( 40600 20780 ) Via2_YX
      NEW Metal2 ( 50400 20780 ) Via2_YX
      NEW Metal1 ( 40600 12000 ) Via1_XY
      NEW Metal1 ( 50400 11560 ) Via1_XY ;
END NETS
END DESIGN
