VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 3000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 90 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 90 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 90 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 90 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 810 ) FS ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_00_invx2_0 INVx2_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_invx2_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
