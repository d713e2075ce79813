# The west lanes stand 20 um from the die edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlsrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 460000 ) ;
ROW row_0 asap7sc7p5t 10000 200000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_lane0 tlsrx_lane + FIXED ( 20000 345000 ) N ;
    - u_lane1 tlsrx_lane + FIXED ( 240000 345000 ) N ;
    - u_lane2 tlsrx_lane + FIXED ( 20000 10000 ) FS ;
    - u_lane3 tlsrx_lane + FIXED ( 240000 10000 ) FS ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 10000 200000 ) N ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 10540 200000 ) N ;
END COMPONENTS
END DESIGN
