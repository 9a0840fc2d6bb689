VERSION 5.8 ;
DESIGN bpe ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - _10_ sg13g2_nand2_1 + PLACED ( 10000 20000 ) N ;
    - u_port.state$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 20000 20000 ) N ;
END COMPONENTS
END DESIGN
