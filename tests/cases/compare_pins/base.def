VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ova_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 120960 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -56920 ) ( 2000 56920 )
        + FIXED ( 30000 60480 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 133040 100800 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 90300 ) N ;
    - m_res_tready + NET m_res_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 154080 400 ) N ;
    - m_res_tvalid + NET m_res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 150240 400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 30240 ) N ;
END PINS
END DESIGN
