VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 3000 ) ;
COMPONENTS 5 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_00_invx2_0 INVx2_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
    - spare_00_nor2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
END COMPONENTS
NETS 2 ;
    - d ( driver Y ) ( state_reg D ) + USE SIGNAL
      + ROUTED M2 ( 765 1215 ) ( 4000 * )
      NEW M1 ( 765 1215 ) VIA12
      NEW M2 ( 4000 1215 ) VIA23
      NEW M3 ( 4000 1215 ) ( * 1485 )
      NEW M2 ( 4000 1485 ) VIA23
      NEW M2 ( 3870 1485 ) ( 4000 * )
      NEW M1 ( 3870 1485 ) VIA12 ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_invx2_0 A ) ( spare_00_nor2x1_0 A ) ( spare_00_nor2x1_0 B ) + USE SIGNAL
      + ROUTED M2 ( 2241 1161 ) ( 2900 * )
      NEW M1 ( 2241 1161 ) VIA12
      NEW M1 ( 2367 1161 ) VIA12
      NEW M1 ( 2750 1161 ) VIA12 ;
END NETS
END DESIGN
