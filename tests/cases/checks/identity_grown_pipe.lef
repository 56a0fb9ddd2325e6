# lpm_pipe abstract of the small final revision, 1.08 um wider, with upd_valid moved to the east edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lpm_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.08 BY 40 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 39.916 4.012 40 ;
    END
  END req_valid
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.988 39.916 16.012 40 ;
    END
  END rsp_valid
  PIN upd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.996 19.988 21.08 20.012 ;
    END
  END upd_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 0 10.012 0.084 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 2 5 18 5.544 ;
        RECT 2 25 18 25.544 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 20 40 ;
  END
END lpm_pipe

END LIBRARY
