VERSION 5.8 ;
MACRO sg13g2_sdfrbpq_1
  SIZE 24.96 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbpq_1
MACRO sg13g2_tiehi
  SIZE 1.92 BY 3.78 ;
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
END sg13g2_tiehi
MACRO sg13g2_buf_8
  SIZE 7.68 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_8
MACRO sg13g2_inv_1
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1
END LIBRARY
