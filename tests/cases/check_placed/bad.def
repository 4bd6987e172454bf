VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_a/u_ram fakeram_256x64 + FIXED ( 2160 5000 ) N ;
- u_b/u_ram fakeram_256x64 + PLACED ( 10001 6000 ) N ;
- u_c/u_ram fakeram7_256x32 + FIXED ( 55000 5000 ) N ;
- u_inv INVx1_ASAP7_75t_L + PLACED ( 2161 2430 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD ( u_a/u_ram VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
