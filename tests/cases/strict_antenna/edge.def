VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2697120 1651860 ) ;
COMPONENTS 2 ;
- u_edge_buf sg13g2_buf_1 + PLACED ( 12000 801360 ) N ;
- u_inner_inv sg13g2_inv_1 + PLACED ( 1402080 517440 ) FS ;
END COMPONENTS
PINS 1 ;
- cur_tdata[0] + NET cur_tdata[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
- cur_tdata[0] ( PIN cur_tdata[0] ) ( u_edge_buf A ) + USE SIGNAL ;
- cur_data_0 ( u_edge_buf X ) ( u_inner_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
