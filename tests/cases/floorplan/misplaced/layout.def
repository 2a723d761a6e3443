VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flit_dll ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 97920 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_replay_store.u_bank0.u_macro fakeram7_256x256 + PLACED ( 1080 10800 ) N ;
    - u_tx_fifo.u_bank0.u_macro fakeregfile_64x64 + PLACED ( 34560 10800 ) R90 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 34344 20250 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 400 ) + PLACED ( 60000 0 ) N ;
    - pipe_tx_valid + NET pipe_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( -24 0 ) ( 24 400 ) + PLACED ( 60000 100000 ) S ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - pipe_tx_valid ( PIN pipe_tx_valid ) ( u_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
