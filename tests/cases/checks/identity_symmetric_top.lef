VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lpm_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 60 ;
  SYMMETRY X ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 49.988 0 50.012 0.084 ;
    END
  END clk
  PIN c1_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 45.988 59.916 46.012 60 ;
    END
  END c1_req_valid
  OBS
    LAYER M1 ;
     RECT  0 0 100 60 ;
  END
END lpm_top
END LIBRARY
