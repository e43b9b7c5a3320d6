# Top DEF with a 14 um channel between u_slice1 and u_ctrl
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 288090 ) ( 407270 288090 ) ( 407270 116130 ) ( 119124 116130 ) ( 119124 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2166 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_slice0 wbf_slice + FIXED ( 5000 128130 ) N ;
    - u_slice1 wbf_slice + FIXED ( 95570 128130 ) N ;
    - u_ctrl wbf_ctrl + FIXED ( 188140 128130 ) N ;
    - u_slice2 wbf_slice + FIXED ( 233080 128130 ) FN ;
    - u_slice3 wbf_slice + FIXED ( 323650 128130 ) FN ;
END COMPONENTS
END DESIGN
