# lpm_top with a 1.5:1 die, misplaced partitions and pins, too few fabric tracks and a wire on one, and a
# chain of the top's own longer than the partition's longest
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 5535 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 199190 FS DO 5535 BY 1 STEP 54 0 ;
TRACKS X 16 DO 4687 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
    - u_pipe0 lpm_pipe + FIXED ( 45576 12690 ) N ;
    - u_pipe1 lpm_pipe + FIXED ( 140000 12690 ) N ;
    - u_pipe2 lpm_pipe + FIXED ( 220000 12690 ) FS ;
    - top_flop SDFHx1_ASAP7_75t_SL + PLACED ( 10000 540 ) N ;
    - next_flop SDFHx1_ASAP7_75t_SL + PLACED ( 20000 540 ) N ;
END COMPONENTS
PINS 8 ;
    - c0_req_valid + NET c0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 199958 ) N ;
    - c1_req_valid + NET c1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 199958 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 150000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 149000 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 140000 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 139000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 75000 200000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 200000 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pipe0 scan_in[0] ) + USE SIGNAL
      + ROUTED M7 ( 30016 100000 ) ( * 150000 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pipe0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( top_flop SI ) + USE SIGNAL ;
    - top_flop_qn ( top_flop QN ) ( next_flop SI ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( next_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
