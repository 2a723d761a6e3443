VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flit_dll ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 3000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 150 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_a BUFx2_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - u_b BUFx2_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - u_c INVx2_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - u_d INVx2_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - u_e DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1270 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5000 1270 ) FS ;
END COMPONENTS
END DESIGN
