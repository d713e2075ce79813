# Three of four cells are SLVT, and they fill a sliver of the core.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlsrx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_or OR2x2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
