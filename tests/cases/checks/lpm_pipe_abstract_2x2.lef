# small lpm_pipe with a few cluster, update, clock and scan pins, for the two-row floorplan check of the top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lpm_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.032 BY 80.19 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.016 80.106 2.04 80.19 ;
    END
  END req_valid
  PIN req_addr[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.88 80.106 2.904 80.19 ;
    END
  END req_addr[31]
  PIN req_addr[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.8 80.106 4.824 80.19 ;
    END
  END req_addr[32]
  PIN req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.2 80.106 7.224 80.19 ;
    END
  END req_tag[0]
  PIN req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.68 80.106 7.704 80.19 ;
    END
  END req_tag[1]
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.2 80.106 19.224 80.19 ;
    END
  END rsp_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.4 0 2.424 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.64 0 2.664 0.084 ;
    END
  END scan_out[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.16 0 20.184 0.084 ;
    END
  END clk
  PIN upd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.12 0 21.144 0.084 ;
    END
  END upd_valid
END lpm_pipe

END LIBRARY
