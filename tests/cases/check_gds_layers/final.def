VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 17730 FS DO 296 BY 1 STEP 54 0 ;
TRACKS X 12 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 416 STEP 48 LAYER M5 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 2000 + SHAPE STRIPE ( 4000 2000 ) ( 4000 18000 )
      NEW M7 2000 + SHAPE STRIPE ( 12000 2000 ) ( 12000 18000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 2000 + SHAPE STRIPE ( 8000 2000 ) ( 8000 18000 )
      NEW M7 2000 + SHAPE STRIPE ( 16000 2000 ) ( 16000 18000 ) ;
END SPECIALNETS
END DESIGN
