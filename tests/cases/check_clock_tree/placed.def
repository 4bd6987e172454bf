VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - first_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - second_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 2430 ) FS ;
    - data_inverter INVx1_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 2000 12 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 18000 12 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock_tree ( clock_buffer Y ) ( first_reg CLK ) ( second_reg CLK ) + USE SIGNAL ;
    - first_q ( first_reg QN ) ( second_reg D ) ( data_inverter A ) + USE SIGNAL ;
    - loop ( data_inverter Y ) ( first_reg D ) + USE SIGNAL ;
    - q ( second_reg QN ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
