VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_mini
  FOREIGN views_mini 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0.000 -6.000 ;
  SIZE 40.000 BY 24.000 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 19.9 0.8 20.1 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 15.9 0.8 16.1 ;
    END
  END clk_reg
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 11.9 0.8 12.1 ;
    END
  END rst_core_n
  PIN d_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  29.9 6 30.1 6.8 ;
    END
  END d_in[0]
  PIN d_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  33.74 6 33.94 6.8 ;
    END
  END d_in[1]
  PIN q_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39.2 24.9 40 25.1 ;
    END
  END q_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  8 9 12 27 ;
        RECT  28 9 32 27 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  18 9 22 27 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 6 40 30 ;
    LAYER Metal2 ;
     RECT  0 6 40 30 ;
    LAYER Metal3 ;
     RECT  0 6 40 30 ;
    LAYER Metal4 ;
     RECT  0 6 40 30 ;
    LAYER Metal5 ;
     RECT  0 6 40 30 ;
    LAYER TopMetal1 ;
     RECT  0 6 40 30 ;
  END
END views_mini
END LIBRARY
