VERSION 5.8 ;
MACRO bpe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 4 0.2 4.2 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 6 0.2 6.2 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 9 9.8 9.2 10 ;
    END
  END q
  PIN unused
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 5 0 5.2 0.2 ;
    END
  END unused
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 1 1 2 9 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 20 10 ;
    LAYER Metal2 ;
     RECT  0 0 20 10 ;
    LAYER Metal3 ;
     RECT  0 0 20 10 ;
  END
END bpe
END LIBRARY
