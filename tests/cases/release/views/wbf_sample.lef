VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wbf_sample
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN wbf_sample 0 0 ;
  SIZE 10.8 BY 8.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 5.376 0 5.424 0.144 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.528 0 6.576 0.144 ;
    END
  END scan_en
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.112 0 2.16 0.144 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.112 8.496 2.16 8.64 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 8.64 ;
  END
END wbf_sample

END LIBRARY
