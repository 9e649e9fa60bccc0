# ============================================================================
# pll_1g.lef : PLL abstract, 30 x 30 um
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pll_1g
  CLASS BLOCK ;
  FOREIGN pll_1g 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;

  # Signal pins on the north edge, on the M5 track pitch
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.984 29.616 10.008 30.000 ;
    END
  END ref_clk

  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 14.976 29.616 15.000 30.000 ;
    END
  END clk_out

  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.968 29.616 19.992 30.000 ;
    END
  END lock

  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.976 29.616 21.000 30.000 ;
    END
  END rst

  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.984 29.616 22.008 30.000 ;
    END
  END bypass

  PIN div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.992 29.616 23.016 30.000 ;
    END
  END div[0]

  PIN div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.000 29.616 24.024 30.000 ;
    END
  END div[1]

  PIN div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.008 29.616 25.032 30.000 ;
    END
  END div[2]

  PIN div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.968 29.616 25.992 30.000 ;
    END
  END div[3]

  PIN div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.976 29.616 27.000 30.000 ;
    END
  END div[4]

  PIN div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.984 29.616 28.008 30.000 ;
    END
  END div[5]

  # Supply bars on M8, reached from the M9 straps above
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 4.000 29.000 5.600 ;
        RECT 1.000 20.000 29.000 21.600 ;
    END
  END VDDPLL

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 8.400 29.000 10.000 ;
        RECT 1.000 24.400 29.000 26.000 ;
    END
  END VSS

  # No signal routing over the PLL on the layers the top routes
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 30.000 ;
  END
END pll_1g

END LIBRARY
