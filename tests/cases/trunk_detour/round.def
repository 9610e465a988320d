VERSION 5.8 ;
DESIGN detour ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NETS 2 ;
    - clknet_1_0_clk ( clkbuf_1_0_clk X ) ( clkbuf_2_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 10000 10000 ) ( * 14000 )
      NEW Metal5 ( 10000 14000 ) ( 13400 * )
      NEW Metal4 ( 13400 14000 ) ( * 18000 )
      NEW Metal5 ( 13400 18000 ) ( 10000 * )
      NEW Metal4 ( 10000 18000 ) ( * 22000 )
      NEW Metal5 ( 10000 22000 ) ( 13400 * )
      NEW Metal4 ( 13400 22000 ) ( * 26000 )
      NEW Metal5 ( 13400 26000 ) ( 10000 * )
      NEW Metal4 ( 10000 26000 ) ( * 30000 )
      NEW Metal5 ( 10000 30000 ) ( 13400 * )
      NEW Metal4 ( 13400 30000 ) ( * 34000 )
      NEW Metal5 ( 13400 34000 ) ( 10000 * )
      NEW Metal4 ( 10000 34000 ) ( * 110000 )
      NEW Metal5 ( 10000 110000 ) ( 60000 * )
      NEW Metal4 ( 10000 14000 ) Via4_DC2L
      NEW Metal4 ( 13400 14000 ) Via4_DC2L
      NEW Metal4 ( 13400 18000 ) Via4_DC2L
      NEW Metal4 ( 10000 18000 ) Via4_DC2L
      NEW Metal4 ( 10000 22000 ) Via4_DC2L
      NEW Metal4 ( 13400 22000 ) Via4_DC2L
      NEW Metal4 ( 13400 26000 ) Via4_DC2L
      NEW Metal4 ( 10000 26000 ) Via4_DC2L
      NEW Metal4 ( 10000 30000 ) Via4_DC2L
      NEW Metal4 ( 13400 30000 ) Via4_DC2L
      NEW Metal4 ( 13400 34000 ) Via4_DC2L
      NEW Metal4 ( 10000 34000 ) Via4_DC2L
      NEW Metal4 ( 10000 110000 ) Via4_DC2L ;
    - clknet_1_1_clk ( clkbuf_1_1_clk X ) ( clkbuf_2_2_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 150000 10000 ) ( * 60000 ) ;
END NETS
END DESIGN
