VERSION 5.8 ;
DESIGN detour ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NETS 2 ;
    - clknet_1_0_clk ( clkbuf_1_0_clk X ) ( clkbuf_2_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 10000 10000 ) ( * 110000 )
      NEW Metal5 ( 10000 110000 ) ( 60000 * )
      NEW Metal4 ( 10000 110000 ) Via4_DC2L ;
    - clknet_1_1_clk ( clkbuf_1_1_clk X ) ( clkbuf_2_2_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 150000 10000 ) ( * 60000 ) ;
END NETS
END DESIGN
