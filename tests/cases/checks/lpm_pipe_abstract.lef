# lpm_pipe outline with its first scan pins, for the floorplan check of the top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lpm_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 74.628 BY 171.45 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.304 0 2.328 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.008 0 40.032 0.084 ;
    END
  END scan_out[0]
END lpm_pipe

END LIBRARY
