VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - in_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - core_first SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - core_second SDFHx1_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - out_inverter INVx1_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - apb_first SDFHx1_ASAP7_75t_L + PLACED ( 2160 4320 ) N ;
    - apb_second SDFHx1_ASAP7_75t_L + PLACED ( 6480 4320 ) N ;
    - apb_tie TIELOx1_ASAP7_75t_L + PLACED ( 10800 4320 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 12960 4320 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( core_first CLK ) ( core_second CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( apb_first CLK ) ( apb_second CLK ) + USE SIGNAL ;
    - data ( PIN data ) ( core_first D ) ( core_second D ) ( apb_first D ) ( apb_second D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_first SE ) ( core_second SE ) ( apb_first SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buffer A ) + USE SIGNAL ;
    - core_in ( in_buffer Y ) ( core_first SI ) + USE SIGNAL ;
    - core_link ( core_first QN ) ( core_second SI ) + USE SIGNAL ;
    - core_last ( core_second QN ) ( out_inverter A ) + USE SIGNAL ;
    - scan_out[0] ( out_inverter Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( apb_first SI ) + USE SIGNAL ;
    - apb_link ( apb_first QN ) ( apb_second SI ) + USE SIGNAL ;
    - apb_scan_en ( apb_tie L ) ( apb_second SE ) + USE SIGNAL ;
    - scan_out[1] ( apb_second QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
