# lpm_pipe with misplaced macros, pins, a cell in a keep-out, faulty chains and too many SLVT cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 74628 171450 ) ;
ROW ROW_0 asap7sc7p5t 18360 540 N DO 186 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 18360 170640 FS DO 186 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_level16.u_ram fakeram_256x128 + FIXED ( 540 86304 ) N ;
    - u_level32.u_entries_low.u_ram fakeram_256x128 + FIXED ( 540 1104 ) FN ;
    - u_tenant_dir.u_ram fakeram_256x64 + FIXED ( 29518 128304 ) N ;
    - u_level24.u_bitmap.u_ram fakeram7_128x64 + FIXED ( 29518 106704 ) FN ;
    - u_level32.u_bitmap.u_ram fakeram7_128x64 + FIXED ( 29518 85104 ) N ;
    - u_level32.u_entries_high.u_ram fakeram_256x128 + FIXED ( 29518 1104 ) N ;
    - u_level24.u_entries_low.u_ram fakeram_256x128 + FIXED ( 57368 86304 ) N ;
    - u_level24.u_entries_high.u_ram fakeram_256x128 + FIXED ( 57368 1104 ) N ;
    - input_buffer BUFx2_ASAP7_75t_SL + PLACED ( 17820 50220 ) N ;
    - spare_buffer BUFx2_ASAP7_75t_SL + PLACED ( 18360 170640 ) FS ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 50220 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 50220 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 24000 50220 ) N ;
    - spare_c00_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 26000 50220 ) N ;
    - stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 28000 50220 ) N ;
END COMPONENTS
PINS 11 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2316 42 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 171408 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 171408 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37314 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36000 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34000 42 ) N ;
    - upd_valid + NET upd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 33000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41000 42 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( flop2 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input_buffer A ) + USE SIGNAL ;
    - chain0_start ( input_buffer Y ) ( flop0 SI ) + USE SIGNAL ;
    - chain0_middle ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop2 QN ) + USE SIGNAL ;
END NETS
END DESIGN
