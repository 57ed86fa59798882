VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN texture_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1080 ) N ;
    - u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4482 1080 ) N ;
    - u_flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1350 ) FS ;
    - u_flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1350 ) FS ;
    - u_flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 4482 1350 ) FS ;
    - u_flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1620 ) N ;
    - u_flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1620 ) N ;
    - u_flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 4482 1620 ) N ;
    - u_flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 1890 ) FS ;
    - u_flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1890 ) FS ;
    - u_flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 4482 1890 ) FS ;
    - u_flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 2160 ) N ;
    - u_flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 2160 ) N ;
    - u_flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 4482 2160 ) N ;
    - u_fill_0 FILLER_ASAP7_75t_R + PLACED ( 6372 1080 ) N ;
    - u_fill_1 FILLER_ASAP7_75t_R + PLACED ( 6372 1350 ) FS ;
END COMPONENTS
END DESIGN
