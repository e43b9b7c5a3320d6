VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56000 147960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 998 BY 1 STEP 54 0 ;
ROW ROW_539 asap7sc7p5t 1080 146610 FS DO 998 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - bank0_copy_a fakeregfile_64x64 + FIXED ( 1080 95904 ) FN ;
    - bank0_copy_b fakeregfile_64x64 + FIXED ( 46560 95904 ) N ;
    - bank1_copy_a fakeregfile_64x64 + FIXED ( 1080 65760 ) FN ;
    - bank1_copy_b fakeregfile_64x64 + FIXED ( 46560 65760 ) N ;
    - bank2_copy_a fakeregfile_64x64 + FIXED ( 1080 35568 ) FN ;
    - bank2_copy_b fakeregfile_64x64 + FIXED ( 46560 35568 ) N ;
    - bank3_copy_a fakeregfile_64x64 + FIXED ( 1080 5424 ) FN ;
    - bank3_copy_b fakeregfile_64x64 + FIXED ( 46560 5424 ) N ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 130000 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 30000 130000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 11 ;
    - opnd0_data[0] + NET opnd0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 20016 147890 ) N ;
    - fma0_data[0] + NET fma0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 30016 147890 ) N ;
    - sel_valid[0] + NET sel_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -70 -12 ) ( 70 12 )
        + PLACED ( 40000 147890 ) N ;
    - wr_enable[0] + NET wr_enable[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 55930 30000 ) N ;
    - gate_enable + NET gate_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 55930 74000 ) N ;
    - rd_tag[0] + NET rd_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 25008 70 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 5016 70 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 6024 70 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 7032 70 ) N ;
    - scan_out[0] + NET scan_chain_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 8040 70 ) N ;
    - scan_out[1] + NET scan_chain_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 9048 70 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 5400 ) ( 54920 5400 )
      NEW M5 120 + SHAPE STRIPE ( 5400 1080 ) ( 5400 146880 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 8100 ) ( 54920 8100 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - scan_chain_0 ( PIN scan_out[0] ) ( chain0_flop QN ) + USE SIGNAL ;
    - scan_chain_1 ( PIN scan_out[1] ) ( chain1_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
