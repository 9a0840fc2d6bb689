VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 8 ;
    - driver sg13g2_nand2_1 + PLACED ( 520000 100000 ) N ;
    - near_reg sg13g2_dfrbp_1 + PLACED ( 480000 100000 ) N ;
    - spare_c00_000 sg13g2_buf_2 + PLACED ( 590000 100000 ) N ;
    - spare_c00_001 sg13g2_nand2_1 + PLACED ( 595000 100000 ) N ;
    - spare_c00_tie0 sg13g2_tielo + PLACED ( 600000 100000 ) N ;
    - spare_c01_000 sg13g2_buf_2 + PLACED ( 370000 100000 ) N ;
    - spare_c01_001 sg13g2_nand2_1 + PLACED ( 375000 100000 ) N ;
    - spare_c01_tie0 sg13g2_tielo + PLACED ( 380000 100000 ) N ;
END COMPONENTS
NETS 4 ;
    - fixed_function ( driver Y ) ( near_reg D ) + USE SIGNAL ;
    - other ( near_reg Q ) ( driver A ) + USE SIGNAL ;
    - spare_c00_tie0_l_lo ( spare_c00_tie0 L_LO ) ( spare_c00_000 A ) ( spare_c00_001 A ) ( spare_c00_001 B ) + USE SIGNAL ;
    - spare_c01_tie0_l_lo ( spare_c01_tie0 L_LO ) ( spare_c01_000 A ) ( spare_c01_001 A ) ( spare_c01_001 B ) + USE SIGNAL ;
END NETS
END DESIGN
