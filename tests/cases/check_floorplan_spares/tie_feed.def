# written by tests/cases/check_floorplan_spares/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 39 ;
    - u_desc_bank0.u_ram fakeregfile_128x64 + FIXED ( 10000 20000 ) FN ;
    - u_desc_bank1.u_ram fakeregfile_128x64 + FIXED ( 32360 20000 ) N ;
    - core_first SDFHx1_ASAP7_75t_L + PLACED ( 48000 24840 ) N ;
    - core_second SDFHx1_ASAP7_75t_L + PLACED ( 51000 24840 ) N ;
    - core_gate NAND2xp5_ASAP7_75t_L + PLACED ( 54000 24840 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 56000 24840 ) N ;
    - channel_buffer BUFx2_ASAP7_75t_L + PLACED ( 25000 51840 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - fill FILLERxp5_ASAP7_75t_L + PLACED ( 75000 53460 ) N ;
    - spare_g00_inv0 INVx2_ASAP7_75t_L + PLACED ( 50000 9720 ) N ;
    - spare_g00_inv1 INVx2_ASAP7_75t_L + PLACED ( 50216 9720 ) N ;
    - spare_g00_buf BUFx4_ASAP7_75t_L + PLACED ( 50432 9720 ) N ;
    - spare_g00_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 50810 9720 ) N ;
    - spare_g00_nand2_1 NAND2xp5_ASAP7_75t_L + PLACED ( 51026 9720 ) N ;
    - spare_g00_nor2_0 NOR2xp33_ASAP7_75t_L + PLACED ( 51242 9720 ) N ;
    - spare_g00_nor2_1 NOR2xp33_ASAP7_75t_L + PLACED ( 51458 9720 ) N ;
    - spare_g00_nand4 NAND4xp25_ASAP7_75t_L + PLACED ( 51674 9720 ) N ;
    - spare_g00_nor4 NOR4xp25_ASAP7_75t_L + PLACED ( 51998 9720 ) N ;
    - spare_g00_aoi22 AOI22xp5_ASAP7_75t_L + PLACED ( 52322 9720 ) N ;
    - spare_g00_oai22 OAI22xp5_ASAP7_75t_L + PLACED ( 52646 9720 ) N ;
    - spare_g00_xor2 XOR2xp5_ASAP7_75t_L + PLACED ( 52970 9720 ) N ;
    - spare_g00_ao22 AO22x1_ASAP7_75t_L + PLACED ( 53456 9720 ) N ;
    - spare_g00_flop SDFHx1_ASAP7_75t_L + PLACED ( 53942 9720 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_L + PLACED ( 55292 9720 ) N ;
    - spare_g01_inv0 INVx2_ASAP7_75t_L + PLACED ( 50000 39960 ) N ;
    - spare_g01_inv1 INVx2_ASAP7_75t_L + PLACED ( 50216 39960 ) N ;
    - spare_g01_buf BUFx4_ASAP7_75t_L + PLACED ( 50432 39960 ) N ;
    - spare_g01_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 50810 39960 ) N ;
    - spare_g01_nand2_1 NAND2xp5_ASAP7_75t_L + PLACED ( 51026 39960 ) N ;
    - spare_g01_nor2_0 NOR2xp33_ASAP7_75t_L + PLACED ( 51242 39960 ) N ;
    - spare_g01_nor2_1 NOR2xp33_ASAP7_75t_L + PLACED ( 51458 39960 ) N ;
    - spare_g01_nand4 NAND4xp25_ASAP7_75t_L + PLACED ( 51674 39960 ) N ;
    - spare_g01_nor4 NOR4xp25_ASAP7_75t_L + PLACED ( 51998 39960 ) N ;
    - spare_g01_aoi22 AOI22xp5_ASAP7_75t_L + PLACED ( 52322 39960 ) N ;
    - spare_g01_oai22 OAI22xp5_ASAP7_75t_L + PLACED ( 52646 39960 ) N ;
    - spare_g01_xor2 XOR2xp5_ASAP7_75t_L + PLACED ( 52970 39960 ) N ;
    - spare_g01_ao22 AO22x1_ASAP7_75t_L + PLACED ( 53456 39960 ) N ;
    - spare_g01_flop SDFHx1_ASAP7_75t_L + PLACED ( 53942 39960 ) N ;
    - spare_g01_tie TIELOx1_ASAP7_75t_L + PLACED ( 55292 39960 ) N ;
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
NETS 11 ;
    - clk ( PIN clk ) ( core_first CLK ) ( core_second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_first SE ) ( core_second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_first SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( core_first D ) ( channel_buffer A ) + USE SIGNAL ;
    - core_link ( core_first QN ) ( core_second SI ) ( core_gate A ) ( out_buffer A ) + USE SIGNAL ;
    - channel_y ( channel_buffer Y ) + USE SIGNAL ;
    - core_gate_y ( core_gate Y ) ( core_second D ) + USE SIGNAL ;
    - scan_out[0] ( core_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data_out ( out_buffer Y ) ( PIN data_out ) + USE SIGNAL ;
    - spare_g00_low ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_buf A ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B ) ( spare_g00_nand4 A ) ( spare_g00_nand4 B ) ( spare_g00_nand4 C ) ( spare_g00_nand4 D ) ( spare_g00_nor4 A ) ( spare_g00_nor4 B ) ( spare_g00_nor4 C ) ( spare_g00_nor4 D ) ( spare_g00_aoi22 A1 ) ( spare_g00_aoi22 A2 ) ( spare_g00_aoi22 B1 ) ( spare_g00_aoi22 B2 ) ( spare_g00_oai22 A1 ) ( spare_g00_oai22 A2 ) ( spare_g00_oai22 B1 ) ( spare_g00_oai22 B2 ) ( spare_g00_xor2 A ) ( spare_g00_xor2 B ) ( spare_g00_ao22 A1 ) ( spare_g00_ao22 A2 ) ( spare_g00_ao22 B1 ) ( spare_g00_ao22 B2 ) ( spare_g00_flop CLK ) ( spare_g00_flop D ) ( spare_g00_flop SE ) ( spare_g00_flop SI ) ( spare_g00_tie L ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) ( spare_g01_buf A ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_nand4 A ) ( spare_g01_nand4 B ) ( spare_g01_nand4 C ) ( spare_g01_nand4 D ) ( spare_g01_nor4 A ) ( spare_g01_nor4 B ) ( spare_g01_nor4 C ) ( spare_g01_nor4 D ) ( spare_g01_aoi22 A1 ) ( spare_g01_aoi22 A2 ) ( spare_g01_aoi22 B1 ) ( spare_g01_aoi22 B2 ) ( spare_g01_oai22 A1 ) ( spare_g01_oai22 A2 ) ( spare_g01_oai22 B1 ) ( spare_g01_oai22 B2 ) ( spare_g01_xor2 A ) ( spare_g01_xor2 B ) ( spare_g01_ao22 A1 ) ( spare_g01_ao22 A2 ) ( spare_g01_ao22 B1 ) ( spare_g01_ao22 B2 ) ( spare_g01_flop CLK ) ( spare_g01_flop D ) ( spare_g01_flop SE ) ( spare_g01_flop SI ) ( spare_g01_tie L ) ( core_gate B ) + USE SIGNAL ;
END NETS
END DESIGN
