VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -600 -4000 ) ( 600 4000 )
        + FIXED ( 2600 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -600 -4000 ) ( 600 4000 )
        + FIXED ( 6600 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6000 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - rep_valid + NET rep_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
END PINS
END DESIGN
