VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
    - reset_buf sg13g2_buf_1 + PLACED ( 10000 10000 ) N ;
    - flop_a sg13g2_dfrbpq_1 + PLACED ( 50000 10000 ) N ;
    - flop_b sg13g2_dfrbpq_1 + PLACED ( 60000 10000 ) N ;
    - data_buf sg13g2_buf_16 + PLACED ( 10000 20000 ) N ;
    - data_load sg13g2_buf_1 + PLACED ( 70000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - rst_n ( PIN rst_n ) ( reset_buf A ) + USE SIGNAL ;
    - reset_leaf ( reset_buf X ) ( flop_a RESET_B ) ( flop_b RESET_B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - data ( PIN data ) ( data_buf A ) ( flop_a D ) ( flop_b D ) + USE SIGNAL ;
    - data_long ( data_buf X ) ( data_load A ) + USE SIGNAL ;
END NETS
END DESIGN
