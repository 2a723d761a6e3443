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
NETS 3 ;
    - d ( driver Y ) ( spare_00_invx2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 765 1215 ) ( 2367 * )
      NEW M1 ( 765 1215 ) VIA12
      NEW M1 ( 2367 1215 ) VIA12 ;
    - eco_d ( spare_00_invx2_0 Y ) ( state_reg D ) + USE SIGNAL
      + ROUTED M2 ( 2502 1269 ) RECT ( -9 -9 30 9 )
      NEW M1 ( 2502 1269 ) VIA12
      NEW M2 ( 2502 1269 ) VIA23
      NEW M3 ( 2502 1269 ) ( * 1485 )
      NEW M2 ( 2502 1485 ) VIA23
      NEW M2 ( 2502 1485 ) ( 3870 * )
      NEW M1 ( 3870 1485 ) VIA12 ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_nor2x1_0 A ) ( spare_00_nor2x1_0 B ) + USE SIGNAL
      + ROUTED M2 ( 2241 1161 ) ( 2900 * )
      NEW M1 ( 2241 1161 ) VIA12
      NEW M1 ( 2750 1161 ) VIA12 ;
END NETS
END DESIGN
