VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lpm_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 300 BY 200 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 150 0 150.024 0.5 ;
    END
  END clk
  OBS
    LAYER M6 ;
     RECT  0 0 300 200 ;
    LAYER M7 ;
     RECT  0 0 300 200 ;
  END
END lpm_top
END LIBRARY
