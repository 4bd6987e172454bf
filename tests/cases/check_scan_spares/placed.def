# written by tests/cases/check_floorplan_spares/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 23 ;
    - in_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - core_first SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - core_second SDFHx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - out_inverter INVx1_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - apb_first SDFHx1_ASAP7_75t_L + PLACED ( 2160 4320 ) N ;
    - apb_second SDFHx1_ASAP7_75t_L + PLACED ( 6480 4320 ) N ;
    - apb_tie TIELOx1_ASAP7_75t_L + PLACED ( 10800 4320 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 12960 4320 ) N ;
    - spare_g00_inv0 INVx2_ASAP7_75t_L + PLACED ( 2160 6480 ) N ;
    - spare_g00_inv1 INVx2_ASAP7_75t_L + PLACED ( 2376 6480 ) N ;
    - spare_g00_buf BUFx4_ASAP7_75t_L + PLACED ( 2592 6480 ) N ;
    - spare_g00_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 2970 6480 ) N ;
    - spare_g00_nand2_1 NAND2xp5_ASAP7_75t_L + PLACED ( 3186 6480 ) N ;
    - spare_g00_nor2_0 NOR2xp33_ASAP7_75t_L + PLACED ( 3402 6480 ) N ;
    - spare_g00_nor2_1 NOR2xp33_ASAP7_75t_L + PLACED ( 3618 6480 ) N ;
    - spare_g00_nand4 NAND4xp25_ASAP7_75t_L + PLACED ( 3834 6480 ) N ;
    - spare_g00_nor4 NOR4xp25_ASAP7_75t_L + PLACED ( 4158 6480 ) N ;
    - spare_g00_aoi22 AOI22xp5_ASAP7_75t_L + PLACED ( 4482 6480 ) N ;
    - spare_g00_oai22 OAI22xp5_ASAP7_75t_L + PLACED ( 4806 6480 ) N ;
    - spare_g00_xor2 XOR2xp5_ASAP7_75t_L + PLACED ( 5130 6480 ) N ;
    - spare_g00_ao22 AO22x1_ASAP7_75t_L + PLACED ( 5616 6480 ) N ;
    - spare_g00_flop SDFHx1_ASAP7_75t_L + PLACED ( 6102 6480 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_L + PLACED ( 7452 6480 ) N ;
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
NETS 14 ;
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
    - spare_g00_low ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_buf A ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B ) ( spare_g00_nand4 A ) ( spare_g00_nand4 B ) ( spare_g00_nand4 C ) ( spare_g00_nand4 D ) ( spare_g00_nor4 A ) ( spare_g00_nor4 B ) ( spare_g00_nor4 C ) ( spare_g00_nor4 D ) ( spare_g00_aoi22 A1 ) ( spare_g00_aoi22 A2 ) ( spare_g00_aoi22 B1 ) ( spare_g00_aoi22 B2 ) ( spare_g00_oai22 A1 ) ( spare_g00_oai22 A2 ) ( spare_g00_oai22 B1 ) ( spare_g00_oai22 B2 ) ( spare_g00_xor2 A ) ( spare_g00_xor2 B ) ( spare_g00_ao22 A1 ) ( spare_g00_ao22 A2 ) ( spare_g00_ao22 B1 ) ( spare_g00_ao22 B2 ) ( spare_g00_flop CLK ) ( spare_g00_flop D ) ( spare_g00_flop SE ) ( spare_g00_flop SI ) ( spare_g00_tie L ) + USE SIGNAL ;
END NETS
END DESIGN
