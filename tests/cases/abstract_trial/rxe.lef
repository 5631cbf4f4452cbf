VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rxe_top
  FOREIGN rxe_top 0 0 ;
  CLASS BLOCK ;
  SIZE 51.84 BY 34.56 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.6 0.084 9.624 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.4 0.084 14.424 ;
    END
  END in_valid
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 12.8 0.07 12.832 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 16 0.07 16.032 ;
    END
  END in_data[1]
  PIN ft_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  51.756 12 51.84 12.024 ;
    END
  END ft_out_data[0]
  PIN ft_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  51.77 19.2 51.84 19.232 ;
    END
  END ft_out_data[1]
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.2 34.476 19.224 34.56 ;
    END
  END haddr[0]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  25.6 34.491 25.632 34.56 ;
    END
  END haddr[1]
  PIN rep_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24 0 24.024 0.084 ;
    END
  END rep_valid
  PIN rep_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  32 0 32.032 0.069 ;
    END
  END rep_data[0]
  PIN rep_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.8 0 28.824 0.084 ;
    END
  END rep_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  10 2.15 11.2 32.41 ;
        RECT  36.4 2.15 37.6 32.41 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  13.2 2.15 14.4 32.41 ;
        RECT  39.6 2.15 40.8 32.41 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 51.84 34.56 ;
    LAYER M2 ;
     RECT  0 0 51.84 34.56 ;
    LAYER M3 ;
     RECT  0 0 51.84 34.56 ;
    LAYER M4 ;
     RECT  0 0 51.84 34.56 ;
    LAYER M5 ;
     RECT  0 0 51.84 34.56 ;
    LAYER M6 ;
     RECT  0 0 51.84 34.56 ;
    LAYER M7 ;
     RECT  0 0 51.84 34.56 ;
    LAYER M8 ;
     RECT  0 0 51.84 34.56 ;
    LAYER M9 ;
     RECT  0 0 51.84 34.56 ;
  END
END rxe_top
END LIBRARY
