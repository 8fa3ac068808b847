# ----------------------------------------------------------------------------
# smj_lane.lef  Small lane abstract for the top's target checks
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO smj_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 2.16 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.488 0 0.512 0.084 ;
    END
  END in_valid
  PIN cfg_clear
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.688 0 0.712 0.084 ;
    END
  END cfg_clear
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.888 0 1.912 0.084 ;
    END
  END core_clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 0 2.012 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.088 0 2.112 0.084 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.188 0 2.212 0.084 ;
    END
  END test_mode
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.288 0 2.312 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.388 0 2.412 0.084 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.488 0 2.512 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.588 0 2.612 0.084 ;
    END
  END scan_out[1]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.588 0 3.612 0.084 ;
    END
  END res_valid
  PIN preq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.788 0 3.812 0.084 ;
    END
  END preq_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 0.9 4.32 1.188 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 1.5 4.32 1.788 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 4.32 2.16 ;
    LAYER M6 ;
      RECT 0 0 4.32 2.16 ;
  END
END smj_lane

END LIBRARY
