# lpm_top of the small base revision for the identity check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 59190 N DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_pipe0 lpm_pipe + FIXED ( 16000 8000 ) N ;
    - u_pipe1 lpm_pipe + FIXED ( 42000 8000 ) N ;
    - u_pipe2 lpm_pipe + FIXED ( 68000 8000 ) N ;
    - u_pipe3 lpm_pipe + FIXED ( 94000 8000 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -29460 ) ( 272 29460 )
        + LAYER M7 ( 5488 -29460 ) ( 6032 29460 )
        + FIXED ( 30000 30000 ) N ;
    - c0_req_valid + NET c0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 59958 ) N ;
    - c1_req_valid + NET c1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46000 59958 ) N ;
    - c1_rsp_valid + NET c1_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 58000 59958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 60000 84 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 36000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40000 ) N ;
END PINS
END DESIGN
