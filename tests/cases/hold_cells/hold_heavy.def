VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
COMPONENTS 15 ;
    - flop_a sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) N ;
    - flop_b sg13g2_dfrbpq_1 + PLACED ( 12960 3780 ) N ;
    - flop_c sg13g2_dfrbpq_1 + PLACED ( 25920 3780 ) N ;
    - flop_d sg13g2_dfrbpq_1 + PLACED ( 38880 3780 ) N ;
    - gate_0 sg13g2_nand2_1 + PLACED ( 51840 3780 ) N ;
    - gate_1 sg13g2_nand2_1 + PLACED ( 53760 3780 ) N ;
    - gate_2 sg13g2_nand2_1 + PLACED ( 55680 3780 ) N ;
    - gate_3 sg13g2_nand2_1 + PLACED ( 57600 3780 ) N ;
    - gate_4 sg13g2_nand2_1 + PLACED ( 59520 3780 ) N ;
    - gate_5 sg13g2_nand2_1 + PLACED ( 61440 3780 ) N ;
    - clkbuf_1 sg13g2_buf_2 + PLACED ( 63360 3780 ) N ;
    - hold1 sg13g2_buf_2 + PLACED ( 65760 3780 ) N ;
    - delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 68160 3780 ) N ;
    - FILLER_0 sg13g2_fill_4 + PLACED ( 72480 3780 ) N ;
    - DECAP_0 sg13g2_decap_8 + PLACED ( 74400 3780 ) N ;
END COMPONENTS
END DESIGN
