# written by tests/cases/check_floorplan_spares/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 9 ;
    - u_desc_bank0.u_ram fakeregfile_128x64 + FIXED ( 10000 20000 ) FN ;
    - u_desc_bank1.u_ram fakeregfile_128x64 + FIXED ( 32360 20000 ) N ;
    - core_first SDFHx1_ASAP7_75t_L + PLACED ( 48000 24840 ) N ;
    - core_second SDFHx1_ASAP7_75t_L + PLACED ( 51000 24840 ) N ;
    - core_gate NAND2xp5_ASAP7_75t_L + PLACED ( 54000 24840 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 56000 24840 ) N ;
    - channel_buffer BUFx2_ASAP7_75t_L + PLACED ( 25000 51840 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - fill FILLERxp5_ASAP7_75t_L + PLACED ( 75000 53460 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
BLOCKAGES 2 ;
    - LAYER M5 RECT ( 18130 20000 ) ( 18330 53600 ) ;
    - LAYER M5 RECT ( 32390 20000 ) ( 32590 53600 ) ;
END BLOCKAGES
NETS 9 ;
    - clk ( PIN clk ) ( core_first CLK ) ( core_second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_first SE ) ( core_second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_first SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( core_first D ) ( channel_buffer A ) + USE SIGNAL ;
    - core_link ( core_first QN ) ( core_second SI ) ( core_gate A ) ( out_buffer A ) + USE SIGNAL ;
    - channel_y ( channel_buffer Y ) ( core_gate B ) + USE SIGNAL ;
    - core_gate_y ( core_gate Y ) ( core_second D ) + USE SIGNAL ;
    - scan_out[0] ( core_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data_out ( out_buffer Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
