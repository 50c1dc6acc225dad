VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mma_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 110.0 BY 69.0 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 54.976 0.000 55.024 0.100 ;
    END
  END core_clk
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 55.976 0.000 56.024 0.100 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 56.976 0.000 57.024 0.100 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 57.976 0.000 58.024 0.100 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 58.976 0.000 59.024 0.100 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.976 0.000 60.024 0.100 ;
    END
  END scan_out[1]
END mma_tile
END LIBRARY
