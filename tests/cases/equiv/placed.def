VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - core_gate NOR2xp33_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - core_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - apb_gate NOR2xp33_ASAP7_75t_L + PLACED ( 2160 4320 ) N ;
    - apb_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 4320 4320 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET core_q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET apb_q + DIRECTION OUTPUT + USE SIGNAL ;
    - core_q + NET core_q + DIRECTION OUTPUT + USE SIGNAL ;
    - apb_q + NET apb_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( core_q_reg CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( apb_q_reg CLK ) + USE SIGNAL ;
    - a ( PIN a ) ( core_gate A ) ( apb_gate A ) + USE SIGNAL ;
    - b ( PIN b ) ( core_gate B ) ( apb_gate B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_q_reg SE ) ( apb_q_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_q_reg SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( apb_q_reg SI ) + USE SIGNAL ;
    - core_d ( core_gate Y ) ( core_q_reg D ) + USE SIGNAL ;
    - apb_d ( apb_gate Y ) ( apb_q_reg D ) + USE SIGNAL ;
    - core_q ( core_q_reg QN ) ( PIN core_q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - apb_q ( apb_q_reg QN ) ( PIN apb_q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
