VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leros_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 24 ;
    - u_axil_regs\/g_revision\[0\].u_revision\/u_high sg13g2_tiehi + FIXED ( 10000 3780 ) N ;
    - u_axil_regs\/g_revision\[0\].u_revision\/u_low sg13g2_tielo + FIXED ( 11920 3780 ) N ;
    - read_0 sg13g2_nand2_1 + PLACED ( 20000 3780 ) N ;
    - u_axil_regs\/g_revision\[1\].u_revision\/u_high sg13g2_tiehi + FIXED ( 10000 7560 ) N ;
    - u_axil_regs\/g_revision\[1\].u_revision\/u_low sg13g2_tielo + FIXED ( 11920 7560 ) N ;
    - read_1 sg13g2_nand2_1 + PLACED ( 20000 7560 ) N ;
    - u_axil_regs\/g_revision\[2\].u_revision\/u_high sg13g2_tiehi + FIXED ( 10000 11340 ) N ;
    - u_axil_regs\/g_revision\[2\].u_revision\/u_low sg13g2_tielo + FIXED ( 11920 11340 ) N ;
    - read_2 sg13g2_nand2_1 + PLACED ( 20000 11340 ) N ;
    - u_axil_regs\/g_revision\[3\].u_revision\/u_high sg13g2_tiehi + FIXED ( 10000 15120 ) N ;
    - u_axil_regs\/g_revision\[3\].u_revision\/u_low sg13g2_tielo + FIXED ( 11920 15120 ) N ;
    - read_3 sg13g2_nand2_1 + PLACED ( 20000 15120 ) N ;
    - u_axil_regs\/g_revision\[4\].u_revision\/u_high sg13g2_tiehi + FIXED ( 10000 18900 ) N ;
    - u_axil_regs\/g_revision\[4\].u_revision\/u_low sg13g2_tielo + FIXED ( 11920 18900 ) N ;
    - read_4 sg13g2_nand2_1 + PLACED ( 20000 18900 ) N ;
    - u_axil_regs\/g_revision\[5\].u_revision\/u_high sg13g2_tiehi + FIXED ( 10000 22680 ) N ;
    - u_axil_regs\/g_revision\[5\].u_revision\/u_low sg13g2_tielo + FIXED ( 11920 22680 ) N ;
    - read_5 sg13g2_nand2_1 + PLACED ( 20000 22680 ) N ;
    - u_axil_regs\/g_revision\[6\].u_revision\/u_high sg13g2_tiehi + FIXED ( 10000 26460 ) N ;
    - u_axil_regs\/g_revision\[6\].u_revision\/u_low sg13g2_tielo + FIXED ( 11920 26460 ) N ;
    - read_6 sg13g2_nand2_1 + PLACED ( 20000 26460 ) N ;
    - u_axil_regs\/g_revision\[7\].u_revision\/u_high sg13g2_tiehi + FIXED ( 10000 30240 ) N ;
    - u_axil_regs\/g_revision\[7\].u_revision\/u_low sg13g2_tielo + FIXED ( 11920 30240 ) N ;
    - read_7 sg13g2_nand2_1 + PLACED ( 20000 30240 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 16 ;
    - bit_0 ( u_axil_regs\/g_revision\[0\].u_revision\/u_low L_LO ) ( read_0 A ) + USE SIGNAL ;
    - open_0 ( u_axil_regs\/g_revision\[0\].u_revision\/u_high L_HI ) + USE SIGNAL ;
    - bit_1 ( u_axil_regs\/g_revision\[1\].u_revision\/u_low L_LO ) ( read_1 A ) + USE SIGNAL ;
    - open_1 ( u_axil_regs\/g_revision\[1\].u_revision\/u_high L_HI ) + USE SIGNAL ;
    - bit_2 ( u_axil_regs\/g_revision\[2\].u_revision\/u_high L_HI ) ( read_2 A ) + USE SIGNAL ;
    - open_2 ( u_axil_regs\/g_revision\[2\].u_revision\/u_low L_LO ) + USE SIGNAL ;
    - bit_3 ( u_axil_regs\/g_revision\[3\].u_revision\/u_low L_LO ) ( read_3 A ) + USE SIGNAL ;
    - open_3 ( u_axil_regs\/g_revision\[3\].u_revision\/u_high L_HI ) + USE SIGNAL ;
    - bit_4 ( u_axil_regs\/g_revision\[4\].u_revision\/u_low L_LO ) ( read_4 A ) + USE SIGNAL ;
    - open_4 ( u_axil_regs\/g_revision\[4\].u_revision\/u_high L_HI ) + USE SIGNAL ;
    - bit_5 ( u_axil_regs\/g_revision\[5\].u_revision\/u_low L_LO ) ( read_5 A ) + USE SIGNAL ;
    - open_5 ( u_axil_regs\/g_revision\[5\].u_revision\/u_high L_HI ) + USE SIGNAL ;
    - bit_6 ( u_axil_regs\/g_revision\[6\].u_revision\/u_low L_LO ) ( read_6 A ) + USE SIGNAL ;
    - open_6 ( u_axil_regs\/g_revision\[6\].u_revision\/u_high L_HI ) + USE SIGNAL ;
    - bit_7 ( u_axil_regs\/g_revision\[7\].u_revision\/u_low L_LO ) ( read_7 A ) + USE SIGNAL ;
    - open_7 ( u_axil_regs\/g_revision\[7\].u_revision\/u_high L_HI ) + USE SIGNAL ;
END NETS
END DESIGN
