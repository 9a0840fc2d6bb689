VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 10 ;
    - driver sg13g2_nand2_1 + PLACED ( 900000 100000 ) N ;
    - far_reg sg13g2_dfrbp_1 + PLACED ( 150000 100000 ) N ;
    - remote_reg sg13g2_dfrbp_1 + PLACED ( 10000 300000 ) N ;
    - near_reg sg13g2_dfrbp_1 + PLACED ( 880000 120000 ) N ;
    - spare_c00_000 sg13g2_buf_2 + PLACED ( 650000 100000 ) N ;
    - spare_c00_001 sg13g2_nand2_1 + PLACED ( 655000 100000 ) N ;
    - spare_c00_002 sg13g2_buf_2 + PLACED ( 665000 100000 ) N ;
    - spare_c00_tie0 sg13g2_tielo + PLACED ( 660000 100000 ) N ;
    - spare_c01_000 sg13g2_buf_2 + PLACED ( 400000 100000 ) N ;
    - spare_c01_tie0 sg13g2_tielo + PLACED ( 410000 100000 ) N ;
END COMPONENTS
NETS 7 ;
    - fixed_function ( driver Y ) ( near_reg D ) + USE SIGNAL ;
    - old_input ( PIN in ) ( far_reg D ) ( spare_c00_001 B ) + USE SIGNAL ;
    - other ( near_reg Q ) ( driver A ) ( spare_c00_001 A ) + USE SIGNAL ;
    - earlier_fix_1 ( spare_c00_001 Y ) ( spare_c00_000 A ) + USE SIGNAL ;
    - earlier_fix_2 ( spare_c00_000 X ) ( driver B ) + USE SIGNAL ;
    - spare_c00_tie0_l_lo ( spare_c00_tie0 L_LO ) ( spare_c00_002 A ) + USE SIGNAL ;
    - spare_c01_tie0_l_lo ( spare_c01_tie0 L_LO ) ( spare_c01_000 A ) + USE SIGNAL ;
END NETS
END DESIGN
