VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN texture_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 514 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - inside_keepout INVx1_ASAP7_75t_R + PLACED ( 18036 5130 ) N ;
    - outside_keepout INVx1_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
END COMPONENTS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 16500 4000 ) ( 22500 10000 ) ;
    - LAYER M2 RECT ( 16500 4000 ) ( 22500 10000 ) ;
    - LAYER M3 RECT ( 16500 4000 ) ( 22500 10000 ) ;
    - LAYER M4 RECT ( 16500 4000 ) ( 22500 10000 ) ;
    - PLACEMENT RECT ( 16500 4000 ) ( 22500 10000 ) ;
END BLOCKAGES
END DESIGN
