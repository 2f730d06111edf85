VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gcu_slice
  FOREIGN gcu_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 168.48 BY 84.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.24 0 84.264 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.328 0 83.352 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 0 85.176 0.084 ;
    END
  END scan_en
  PIN vtx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.136 0 5.16 0.084 ;
    END
  END vtx_data[0]
  PIN vtx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.88 0 38.904 0.084 ;
    END
  END vtx_ready
  PIN vtx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.072 0 39.096 0.084 ;
    END
  END vtx_valid
  PIN rec_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.864 0 90.888 0.084 ;
    END
  END rec_credit
  PIN rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.296 0 91.32 0.084 ;
    END
  END rec_data[0]
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.2 0 163.224 0.084 ;
    END
  END rec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2.16 78.513 166.32 78.801 ;
        RECT  2.16 40.713 166.32 41.001 ;
        RECT  2.16 2.913 166.32 3.201 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  2.16 78.129 166.32 78.417 ;
        RECT  2.16 40.329 166.32 40.617 ;
        RECT  2.16 2.529 166.32 2.817 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 168.48 84.24 ;
    LAYER M2 ;
     RECT  0 0 168.48 84.24 ;
    LAYER M3 ;
     RECT  0 0 168.48 84.24 ;
    LAYER M4 ;
     RECT  0 0 168.48 84.24 ;
    LAYER M5 ;
     RECT  0 0 168.48 84.24 ;
    LAYER M6 ;
     RECT  0 0 168.48 84.24 ;
  END
END gcu_slice
END LIBRARY
