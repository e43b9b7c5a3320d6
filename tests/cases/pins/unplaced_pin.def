# expect: no layer shape or no place
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 30000 ) ( 100000 30000 ) ( 100000 80000 ) ( 0 80000 ) ;
PINS 17 ;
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
    - fma0_data[0] + NET fma0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 20016 79930 ) N ;
    - perm_tag[3] + NET perm_tag[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 55008 79930 ) N ;
    - fma1_credit + NET fma1_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 56016 79930 ) N ;
    - opnd_valid[0] + NET opnd_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 57024 79930 ) N ;
    - opnd3_data[7] + NET opnd3_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 21024 79930 ) N ;
    - iss_valid + NET iss_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 40008 ) N ;
    - iss_src_tag[9] + NET iss_src_tag[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 41016 ) N ;
    - ld_data[0] + NET ld_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 39784 15012 ) N ;
    - ld_data[100] + NET ld_data[100] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 70020 30216 ) N ;
    - ld_credit + NET ld_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 60036 30216 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 10008 70 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 12024 70 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 13032 70 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 14040 70 ) N ;
END PINS
END DESIGN
