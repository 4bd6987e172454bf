VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spacing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
TRACKS X 9 DO 111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 111 STEP 36 LAYER M2 ;
GCELLGRID X 0 DO 8 STEP 570 ;
GCELLGRID Y 0 DO 8 STEP 570 ;
NETS 2 ;
    - west
      + ROUTED M2 ( 500 1017 ) ( 1500 * ) ;
    - east
      + ROUTED M2 ( 1530 1017 ) ( 3000 * ) ;
END NETS
END DESIGN
