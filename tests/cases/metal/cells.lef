VERSION 5.8 ;
MACRO sg13g2_buf_2
  SIZE 2.88 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_2
MACRO sg13g2_nand2_1
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1
MACRO sg13g2_tielo
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo
MACRO sg13g2_dfrbp_1
  SIZE 17.28 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbp_1
END LIBRARY
