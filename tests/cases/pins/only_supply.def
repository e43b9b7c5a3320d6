# expect: no signal pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 30000 ) ( 100000 30000 ) ( 100000 80000 ) ( 0 80000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -20000 ) ( 272 20000 )
        + LAYER M7 ( 9728 -20000 ) ( 10272 20000 )
        + FIXED ( 50000 55000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -20000 ) ( 272 20000 )
        + LAYER M7 ( 9728 -20000 ) ( 10272 20000 )
        + FIXED ( 55000 55000 ) N ;
END PINS
END DESIGN
