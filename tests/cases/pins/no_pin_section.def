# expect: has no pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 30000 ) ( 100000 30000 ) ( 100000 80000 ) ( 0 80000 ) ;
END DESIGN
