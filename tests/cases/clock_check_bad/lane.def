# The trunk net runs on M2 and M3, below the lane's clock layers.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlsrx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 8 ;
    - root BUFx4_ASAP7_75t_L + PLACED ( 19980 2160 ) N ;
    - slow BUFx4_ASAP7_75t_L + PLACED ( 9990 21600 ) N ;
    - fast BUFx4_ASAP7_75t_L + PLACED ( 29970 21600 ) N ;
    - f0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5022 30240 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_L + PLACED ( 10044 30240 ) N ;
    - f2 DFFHQNx1_ASAP7_75t_L + PLACED ( 25002 30240 ) N ;
    - f3 DFFHQNx1_ASAP7_75t_L + PLACED ( 30024 30240 ) N ;
    - out BUFx2_ASAP7_75t_L + PLACED ( 35019 30240 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 30000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 40000 30000 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( root A ) + USE CLOCK
      + ROUTED M5 ( 20000 0 ) ( * 2200 ) ;
    - trunk ( root Y ) ( slow A ) ( fast A ) + USE CLOCK
      + ROUTED M3 ( 20000 2300 ) ( * 21000 )
      NEW M2 ( 10000 21000 ) ( 30000 * ) ;
    - left ( slow Y ) ( f0 CLK ) ( f1 CLK ) + USE CLOCK
      + ROUTED M2 ( 5000 30000 ) ( 11000 * ) ;
    - right ( fast Y ) ( f2 CLK ) ( f3 CLK ) + USE CLOCK
      + ROUTED M2 ( 25000 30000 ) ( 31000 * ) ;
    - d ( PIN d ) ( f0 D ) + USE SIGNAL ;
    - q ( PIN q ) ( out Y ) + USE SIGNAL ;
    - qn_3 ( f3 QN ) ( out A ) + USE SIGNAL ;
END NETS
END DESIGN
