# ------------------------------------------------------------------
# changed.lef    wider, two west pins swapped, one pin moved
# ------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO toliman_fec
  CLASS BLOCK ;
  SIZE 40.216 BY 25 ;
  PIN clk_aon
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.027 14.336 0.096 14.368 ;
    END
  END clk_aon
  PIN pm_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.027 12.608 0.096 12.64 ;
    END
  END pm_idle
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.067 0 20.091 0.084 ;
    END
  END clk_core
  PIN tl_tx_open
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  20.067 24.916 20.091 25 ;
    END
  END tl_tx_open
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 5 40 6.6 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 40 25 ;
  END
END toliman_fec
END LIBRARY
