VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1850 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_chain_bank0.u_ram fakeram_256x64 + FIXED ( 10000 50000 ) N ;
    - u_chain_bank1.u_ram fakeram_256x64 + FIXED ( 40000 50000 ) N ;
    - u_chain_next_lo.u_ram fakeram_256x64 + FIXED ( 60000 50000 ) FN ;
    - u_chain_next_hi.u_ram fakeram7_256x32 + FIXED ( 90720 50000 ) N ;
    - tuple_key_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 2160 ) FS ;
END COMPONENTS
PINS 2 ;
    - s_tuple_tvalid + NET s_tuple_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 104308 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 12 ) N ;
END PINS
NETS 2 ;
    - s_tuple_tvalid ( PIN s_tuple_tvalid ) ( tuple_key_reg D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
