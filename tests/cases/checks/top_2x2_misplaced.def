# lpm_top in two rows with a die over the area limit, pipe 2 in R0, 13 um channels between the rows and in the
# south row, pipe 3 out of its column and off the M5 tracks, a c2 pin on the north edge, clk on the south edge,
# two c0 pins out of order and a free address bit outside its slots
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250020 320000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 4610 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 319190 FS DO 4610 BY 1 STEP 54 0 ;
TRACKS X 16 DO 3907 STEP 64 LAYER M7 ;
TRACKS X 12 DO 5209 STEP 48 LAYER M5 ;
COMPONENTS 9 ;
    - u_pipe0 lpm_pipe + FIXED ( 48000 200000 ) N ;
    - u_pipe1 lpm_pipe + FIXED ( 100032 200000 ) N ;
    - u_pipe2 lpm_pipe + FIXED ( 48000 106810 ) N ;
    - u_pipe3 lpm_pipe + FIXED ( 101052 106810 ) FS ;
    - u_cmd_buffer.u_regfile.u_ram fakeregfile_128x64 + FIXED ( 20000 250000 ) N ;
    - u_engine.u_shadow24.u_ram fakeram_256x64 + FIXED ( 20000 150000 ) N ;
    - u_engine.u_shadow32.u_ram fakeram_256x64 + FIXED ( 20000 50000 ) N ;
    - top_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
    - next_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
END COMPONENTS
PINS 34 ;
    - c0_req_valid + NET c0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50028 319958 ) N ;
    - c0_req_addr[31] + NET c0_req_addr[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50892 319958 ) N ;
    - c0_req_addr[32] + NET c0_req_addr[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51852 319958 ) N ;
    - c0_req_addr[64] + NET c0_req_addr[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52812 319958 ) N ;
    - c0_req_tag[0] + NET c0_req_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55692 319958 ) N ;
    - c0_req_tag[1] + NET c0_req_tag[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55212 319958 ) N ;
    - c0_rsp_valid + NET c0_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 67212 319958 ) N ;
    - c1_req_valid + NET c1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102060 319958 ) N ;
    - c1_req_addr[31] + NET c1_req_addr[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102924 319958 ) N ;
    - c1_req_addr[32] + NET c1_req_addr[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110032 319958 ) N ;
    - c1_req_addr[64] + NET c1_req_addr[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104844 319958 ) N ;
    - c1_req_tag[0] + NET c1_req_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107244 319958 ) N ;
    - c1_req_tag[1] + NET c1_req_tag[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107724 319958 ) N ;
    - c1_rsp_valid + NET c1_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 119244 319958 ) N ;
    - c2_req_valid + NET c2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49500 319958 ) N ;
    - c2_req_addr[31] + NET c2_req_addr[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50892 42 ) N ;
    - c2_req_addr[32] + NET c2_req_addr[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51852 42 ) N ;
    - c2_req_addr[64] + NET c2_req_addr[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52812 42 ) N ;
    - c2_req_tag[0] + NET c2_req_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55212 42 ) N ;
    - c2_req_tag[1] + NET c2_req_tag[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55692 42 ) N ;
    - c2_rsp_valid + NET c2_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 67212 42 ) N ;
    - c3_req_valid + NET c3_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103080 42 ) N ;
    - c3_req_addr[31] + NET c3_req_addr[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103944 42 ) N ;
    - c3_req_addr[32] + NET c3_req_addr[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104904 42 ) N ;
    - c3_req_addr[64] + NET c3_req_addr[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105864 42 ) N ;
    - c3_req_tag[0] + NET c3_req_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108264 42 ) N ;
    - c3_req_tag[1] + NET c3_req_tag[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108744 42 ) N ;
    - c3_rsp_valid + NET c3_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120264 42 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 300000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150000 42 ) N ;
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
    - LAYER M7 RECT ( 0 0 ) ( 84000 320000 ) ;
END BLOCKAGES
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pipe0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pipe0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( top_flop SI ) + USE SIGNAL ;
    - top_flop_qn ( top_flop QN ) ( next_flop SI ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( next_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
