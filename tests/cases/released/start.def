VERSION 5.8 ;
DESIGN bpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - u_a sg13g2_nand2_1 + PLACED ( 10080 11340 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 20160 11340 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 30240 15120 ) FS ;
    - FILLER_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 40320 11340 ) N ;
END COMPONENTS
END DESIGN
