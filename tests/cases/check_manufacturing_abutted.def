VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN texture_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_fill FILLER_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - u_mux AO221x1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_clkbuf BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 4374 1080 ) N ;
    - u_flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 2214 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 2205 70 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 1200 70 ) N ;
END PINS
NETS 5 ;
    - gpu_clk ( PIN gpu_clk ) ( u_clkbuf A ) + USE CLOCK
      + ROUTED M5 ( 2205 70 ) ( * 1215 ) VIA45
      NEW M4 ( 2205 1215 ) VIA34
      NEW M3 ( 2205 1215 ) VIA23
      NEW M2 ( 2205 1215 ) VIA12 ;
    - clock_leaf ( u_clkbuf Y ) ( u_flop_a CLK ) ( u_flop_b CLK ) + USE CLOCK
      + ROUTED M1 ( 2508 1215 ) VIA12
      NEW M2 ( 2508 1215 ) ( 4455 * )
      NEW M1 ( 3321 1215 ) VIA12
      NEW M1 ( 4455 1215 ) VIA12 ;
    - fabric_clk ( PIN fabric_clk ) ( u_flop_c CLK ) + USE CLOCK
      + ROUTED M5 ( 1200 70 ) ( * 1485 ) VIA45
      NEW M4 ( 1200 1485 ) ( 1170 * ) VIA34
      NEW M3 ( 1170 1485 ) VIA23
      NEW M2 ( 1170 1485 ) VIA12 ;
    - mux_out ( u_mux Y ) ( u_flop_a D ) + USE SIGNAL
      + ROUTED M6 ( 1800 1936 ) ( 3216 * ) VIA67
      NEW M7 ( 3216 1936 ) ( * 3000 ) ;
    - inv_out ( u_inv Y ) ( u_flop_b D ) + USE SIGNAL
      + ROUTED M2 ( 2349 1485 ) ( 4635 * ) ;
END NETS
END DESIGN
