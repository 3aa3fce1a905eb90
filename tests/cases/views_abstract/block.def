VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 5 ;
    - lk_valid[0] + NET lk_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 5000 ) N ;
    - ew_valid[0] + NET ew_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 6000 9800 ) N ;
    - fl_valid + NET fl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 19800 4000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 4800 200 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -16 ) ( 272 16 )
        + LAYER M7 ( -272 -9984 ) ( 272 -9952 )
        + FIXED ( 10000 9984 ) N ;
END PINS
END DESIGN
