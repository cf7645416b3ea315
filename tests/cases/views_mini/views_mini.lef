VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_mini
  FOREIGN views_mini 0 0 ;
  CLASS BLOCK ;
  SIZE 40.000 BY 24.000 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  27.2 19.9 28 20.1 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 9.9 0.8 10.1 ;
    END
  END clk_reg
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 5.9 0.8 6.1 ;
    END
  END rst_core_n
  PIN d_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  29.9 0 30.1 0.8 ;
    END
  END d_in[0]
  PIN d_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  33.74 0 33.94 0.8 ;
    END
  END d_in[1]
  PIN q_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39.2 9.9 40 10.1 ;
    END
  END q_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  8 3 12 21 ;
        RECT  28 3 32 14 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  18 3 22 21 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
      RECT 0.000 0.000 40.000 16.000 ;
      RECT 0.000 16.000 28.000 24.000 ;
    LAYER Metal1 ;
      RECT 0.000 0.000 40.000 16.000 ;
      RECT 0.000 16.000 28.000 24.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 40.000 16.000 ;
      RECT 0.000 16.000 28.000 24.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 40.000 16.000 ;
      RECT 0.000 16.000 28.000 24.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 40.000 16.000 ;
      RECT 0.000 16.000 28.000 24.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 40.000 16.000 ;
      RECT 0.000 16.000 28.000 24.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 40.000 16.000 ;
      RECT 0.000 16.000 28.000 24.000 ;
  END
END views_mini
END LIBRARY
