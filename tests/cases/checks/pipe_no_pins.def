# lpm_pipe without its PINS section
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 74628 171450 ) ;
ROW ROW_0 asap7sc7p5t 18360 540 N DO 186 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
