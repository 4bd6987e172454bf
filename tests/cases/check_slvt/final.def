VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 7 ;
    - u_store.u_ram fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - key_reg SDFHx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - key_buffer BUFx2_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - key_gate NAND2xp33_ASAP7_75t_SL + PLACED ( 7560 2160 ) N ;
    - key_inverter INVx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
END COMPONENTS
END DESIGN
