VERSION 5.8 ;
DESIGN bpe ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - _10_ sg13g2_nand2_1 + PLACED ( 30000 20000 ) N ;
    - _20_ sg13g2_mux2_1 + PLACED ( 10000 30000 ) N ;
    - u_port.result[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 10000 40000 ) N ;
    - _21_ sg13g2_mux2_1 + PLACED ( 30000 30000 ) N ;
    - u_port.result[1]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 30000 40000 ) N ;
    - _13_ sg13g2_inv_1 + PLACED ( 50000 25000 ) N ;
    - _22_ sg13g2_a22oi_1 + PLACED ( 50000 30000 ) N ;
    - _23_ sg13g2_inv_1 + PLACED ( 52000 30000 ) N ;
    - u_port.result[2]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 50000 40000 ) N ;
    - u_port.busy$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 70000 20000 ) N ;
END COMPONENTS
END DESIGN
