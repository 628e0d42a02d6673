# =============================================================================
# truncated.lef              Chip abstract cut off inside its fourth pin
# =============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO grackler
  FOREIGN grackler 0 0 ;
  CLASS BLOCK ;
  SIZE 2691.36 BY 2691.36 ;
  PIN adc0_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1901 140 1971 ;
    END
  END adc0_clk
  PIN adc0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2269 140 2339 ;
    END
  END adc0_data[0]
  PIN adc0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2177 140 2247 ;
    END
  END adc0_data[1]
  PIN adc0_data[2]
