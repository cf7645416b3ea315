VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 6000 ) ( 40000 30000 ) ;
ROW ROW_0 CoreSite 2000 8000 N DO 75 BY 1 STEP 480 0 ;
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -9000 ) ( 2000 9000 )
        + LAYER TopMetal1 ( 18000 -9000 ) ( 22000 9000 )
        + FIXED ( 10000 18000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -9000 ) ( 2000 9000 )
        + FIXED ( 20000 18000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 20000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 16000 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 12000 ) N ;
    - d_in[0] + NET d_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 30000 6400 ) N ;
    - d_in[1] + NET d_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 33840 6400 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 39600 25000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
