VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - flop_a sg13g2_dfrbpq_1 + PLACED ( 50000 10000 ) N ;
END COMPONENTS
END DESIGN
