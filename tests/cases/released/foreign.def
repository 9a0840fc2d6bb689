VERSION 5.8 ;
DESIGN bpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
    - u_a sg13g2_nand2_1 + PLACED ( 10080 11340 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 20160 11340 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 30240 15120 ) FS ;
    - spare_c00_000 sg13g2_nor2_1 + PLACED ( 40320 11340 ) N ;
    - eco_tie0 sg13g2_tielo + PLACED ( 50400 11340 ) N ;
END COMPONENTS
END DESIGN
