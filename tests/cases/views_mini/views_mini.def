VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 24000 ) ;
ROW ROW_0 CoreSite 2000 2000 N DO 75 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2000 5780 FS DO 75 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2000 17120 N DO 50 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_inv sg13g2_inv_1 + PLACED ( 20000 5780 ) FS ;
    - u_fill sg13g2_fill_1 + PLACED ( 24000 2000 ) N ;
    - u_ram RM_mini + FIXED ( 2000 9000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -9000 ) ( 2000 9000 )
        + FIXED ( 10000 12000 ) N
      + PORT
        + LAYER TopMetal1 ( -2000 -5500 ) ( 2000 5500 )
        + FIXED ( 30000 8500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -9000 ) ( 2000 9000 )
        + FIXED ( 20000 12000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 27600 20000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 10000 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 6000 ) N ;
    - d_in[0] + NET d_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 30000 400 ) N ;
    - d_in[1] + NET d_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 33840 400 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 39600 10000 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER Metal3 RECT ( 29000 17000 ) ( 40000 24000 ) ;
    - LAYER Metal5 RECT ( 26000 15000 ) ( 40000 24000 ) ;
    - LAYER TopMetal2 RECT ( 26000 15000 ) ( 40000 24000 ) ;
    - PLACEMENT RECT ( 0 7000 ) ( 14000 16000 ) ;
    - PLACEMENT RECT ( 28000 16000 ) ( 40000 24000 ) ;
    - PLACEMENT RECT ( 34000 0 ) ( 40000 4000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 10000 3000 ) ( * 21000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 30000 3000 ) ( * 14000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 5780 ) ( 38000 * ) + USE POWER ;
    - VSS ( * VSS )
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 20000 3000 ) ( * 21000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 17120 ) ( 26000 * ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( u_inv A ) + USE SIGNAL
      + ROUTED Metal3 ( 20240 20000 ) ( 27600 * )
      NEW Metal4 ( 20240 7600 ) ( * 20000 ) Via3_XY
      NEW Metal3 ( 27600 20000 ) RECT ( -400 -100 400 100 ) ;
    - q_out ( PIN q_out ) ( u_inv Y ) + USE SIGNAL
      + ROUTED Metal3 ( 20720 10000 ) ( 39600 * ) ;
END NETS
END DESIGN
