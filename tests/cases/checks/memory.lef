# ----------------------------------------------------------------------------
# memory.lef  Small memory outline for the target checks' cases
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO test_memory
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.16 BY 1.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.048 0.024 0.072 ;
    END
  END clk
  PIN rd_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.336 0.024 0.360 ;
    END
  END rd_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.2 0.6 1.96 0.696 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.2 0.84 1.96 0.936 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 2.16 1.08 ;
  END
END test_memory

END LIBRARY
