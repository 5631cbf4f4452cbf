VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -600 -4000 ) ( 600 4000 )
        + LAYER M9 ( 9400 -4000 ) ( 10600 4000 )
        + FIXED ( 3000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -600 -4000 ) ( 600 4000 )
        + FIXED ( 6200 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5004 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 3200 ) N ;
    - ft_out_valid + NET ft_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 19965 8016 ) N ;
    - rep_valid + NET rep_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10068 42 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 6448 9965 ) N ;
END PINS
END DESIGN
