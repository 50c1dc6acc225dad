# Hand-written bad abstract of a small khaki_mma: ring_in_valid on the south edge, cmd_ready left out, scan_out[0] without an antenna area
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO khaki_mma
  FOREIGN khaki_mma 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.002160 ;
    PORT
      LAYER M5 ;
        RECT  9.6 0 9.624 0.084 ;
    END
  END cmd_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.012960 ;
    PORT
      LAYER M5 ;
        RECT  10.176 0 10.2 0.084 ;
    END
  END core_clk
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.002160 ;
    PORT
      LAYER M5 ;
        RECT  12.096 0 12.12 0.084 ;
    END
  END ring_in_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.002160 ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.084 5.016 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.992 20 5.016 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0.5 3.6 9.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  12 0.5 13.6 9.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0 0 20 10 ;
    LAYER M5 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 20 10 ;
  END
END khaki_mma
END LIBRARY
