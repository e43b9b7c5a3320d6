VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wbf_sample
  FOREIGN wbf_sample 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 8.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  5.376 0 5.424 0.144 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  2.112 0 2.16 0.144 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  2.112 8.496 2.16 8.64 ;
    END
  END data_out
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.064 2.7 8.112 2.844 ;
    END
  END scan_en
  OBS
    LAYER LVTN ;
     RECT  0 0 10.8 8.64 ;
    LAYER LVTP ;
     RECT  0 0 10.8 8.64 ;
    LAYER RVTN ;
     RECT  0 0 10.8 8.64 ;
    LAYER RVTP ;
     RECT  0 0 10.8 8.64 ;
    LAYER SLVTN ;
     RECT  0 0 10.8 8.64 ;
    LAYER SLVTP ;
     RECT  0 0 10.8 8.64 ;
    LAYER nwell ;
     RECT  0 0 10.8 8.64 ;
    LAYER pwell ;
     RECT  0 0 10.8 8.64 ;
    LAYER Gate ;
     RECT  0 0 10.8 8.64 ;
    LAYER Active ;
     RECT  0 0 10.8 8.64 ;
    LAYER M1 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M2 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M3 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M4 ;
     RECT  0 0 10.8 8.496 ;
     RECT  0 8.496 2.112 8.64 ;
     RECT  2.16 8.496 10.8 8.64 ;
    LAYER M5 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M6 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M7 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M8 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M9 ;
     RECT  0 0 10.8 8.64 ;
    LAYER Pad ;
     RECT  0 0 10.8 8.64 ;
  END
END wbf_sample
END LIBRARY
