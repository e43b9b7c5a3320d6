# Control DEF far below its utilization target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbf_ctrl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - buffer0 BUFx12f_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - buffer1 BUFx12f_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - buffer2 BUFx12f_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - buffer3 BUFx12f_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - buffer4 BUFx12f_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - buffer5 BUFx12f_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - buffer6 BUFx12f_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - buffer7 BUFx12f_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
END COMPONENTS
END DESIGN
