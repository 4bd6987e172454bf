# a pin order reference whose apb_paddr[0] has no place
VERSION 5.8 ;
DESIGN hj_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 217890 156870 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 91980 42 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) ;
END PINS
END DESIGN
