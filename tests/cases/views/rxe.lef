VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rxe_top
  FOREIGN rxe_top 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.988 0.084 6.012 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 3.988 0.084 4.012 ;
    END
  END in_data[1]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END in_valid
  PIN rep_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 0 10.012 0.084 ;
    END
  END rep_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 3.2 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 1 7.2 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
  END
END rxe_top
END LIBRARY
