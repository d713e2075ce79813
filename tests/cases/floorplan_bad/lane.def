VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlsrx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW core_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW core_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_2 asap7sc7p5t 1080 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW core_3 asap7sc7p5t 1080 58650 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
  - u_offset_ram fakeram7_256x32 + FIXED ( 10000 10000 ) W ;
  - ff_a SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
  - ff_b SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
  - ff_c DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
  - near_ram BUFx2_ASAP7_75t_L + PLACED ( 10800 9180 ) N ;
END COMPONENTS
PINS 6 ;
  - lin_x + NET lin_x + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20000 59800 ) N ;
  - lout_y + NET lout_y + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5000 0 ) N ;
  - clk_a + NET clk_a + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30000 0 ) N ;
  - clk_b + NET clk_b + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 31000 0 ) N ;
  - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 40000 0 ) N ;
  - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 41000 0 ) N ;
END PINS
NETS 7 ;
  - lin_x ( PIN lin_x ) ( ff_c D ) ;
  - lout_y ( PIN lout_y ) ( ff_c QN ) ( ff_b D ) ;
  - clk_a ( PIN clk_a ) ( ff_a CLK ) ( ff_c CLK ) ;
  - clk_b ( PIN clk_b ) ( ff_b CLK ) ;
  - scan_in ( PIN scan_in ) ( ff_a SI ) ;
  - chain_ab ( ff_a QN ) ( ff_b SI ) ( near_ram A ) ;
  - scan_out ( ff_b QN ) ( PIN scan_out ) ;
END NETS
END DESIGN
