# apb_paddr[2] moved along the south edge to between clk and rst_n
# cut from release 1.1's final layout by tests/cases/check_floorplan_compact/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 217890 156870 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3955 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 154440 N DO 3955 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_bucket_bank0.u_ram fakeram_256x64 + FIXED ( 25488 2160 ) FN ;
    - u_bucket_bank1.u_ram fakeram_256x64 + FIXED ( 56232 2160 ) N ;
    - u_bucket_bank2.u_ram fakeram_256x64 + FIXED ( 73056 2160 ) FN ;
    - u_bucket_bank3.u_ram fakeram_256x64 + FIXED ( 103800 2160 ) N ;
    - u_bucket_bank4.u_ram fakeram_256x64 + FIXED ( 120624 2160 ) FN ;
    - u_bucket_bank5.u_ram fakeram_256x64 + FIXED ( 151368 2160 ) N ;
    - u_bucket_bank6.u_ram fakeram_256x64 + FIXED ( 168192 2160 ) FN ;
    - u_bucket_bank7.u_ram fakeram_256x64 + FIXED ( 198936 2160 ) N ;
    - u_chain_bank0.u_ram fakeram_256x64 + FIXED ( 13872 112704 ) FN ;
    - u_chain_bank1.u_ram fakeram_256x64 + FIXED ( 44616 112704 ) N ;
    - u_chain_bank2.u_ram fakeram_256x64 + FIXED ( 61440 112704 ) FN ;
    - u_chain_bank3.u_ram fakeram_256x64 + FIXED ( 92184 112704 ) N ;
    - u_chain_bank4.u_ram fakeram_256x64 + FIXED ( 109008 112704 ) FN ;
    - u_chain_bank5.u_ram fakeram_256x64 + FIXED ( 139752 112704 ) N ;
    - u_chain_bank6.u_ram fakeram_256x64 + FIXED ( 156576 112704 ) FN ;
    - u_chain_bank7.u_ram fakeram_256x64 + FIXED ( 187320 112704 ) N ;
    - u_chain_next_hi.u_ram fakeram7_256x32 + FIXED ( 115992 68688 ) N ;
    - u_chain_next_lo.u_ram fakeram_256x64 + FIXED ( 85248 68688 ) FN ;
    - u_desc_bank0.u_ram fakeregfile_128x64 + FIXED ( 124464 77088 ) FN ;
    - u_desc_bank1.u_ram fakeregfile_128x64 + FIXED ( 146856 77088 ) N ;
    - u_desc_bank2.u_ram fakeregfile_128x64 + FIXED ( 155328 77088 ) FN ;
    - u_desc_bank3.u_ram fakeregfile_128x64 + FIXED ( 177720 77088 ) N ;
    - u_ovf_entry.u_ram fakeram_256x64 + FIXED ( 32160 68688 ) FN ;
    - u_ovf_next.u_ram fakeram7_256x32 + FIXED ( 62904 68688 ) N ;
END COMPONENTS
PINS 19 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M7 ( -272 -76284 ) ( 272 76284 ) + FIXED ( 210721 78435 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M7 ( -272 -76284 ) ( 272 76284 ) + FIXED ( 213578 78435 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3180 42 ) N ;
    - apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 95004 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 91980 42 ) N ;
    - m_match_tdata[252] + NET m_match_tdata[252] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 75180 ) N ;
    - m_match_tdata[64] + NET m_match_tdata[64] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 38508 ) N ;
    - m_match_tlast + NET m_match_tlast + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 63276 ) N ;
    - m_match_tready + NET m_match_tready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 63948 ) N ;
    - m_match_tvalid + NET m_match_tvalid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 64140 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15468 42 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 18156 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 99852 42 ) N ;
    - s_tuple_tdata[44] + NET s_tuple_tdata[44] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 89388 ) N ;
    - s_tuple_tdata[8] + NET s_tuple_tdata[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 53100 ) N ;
    - s_tuple_tready + NET s_tuple_tready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 60204 ) N ;
    - s_tuple_tvalid + NET s_tuple_tvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 60396 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15372 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3660 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
NETS 17 ;
    - apb_paddr[0] ( PIN apb_paddr[0] ) + USE SIGNAL ;
    - apb_paddr[2] ( PIN apb_paddr[2] ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - m_match_tdata[252] ( PIN m_match_tdata[252] ) + USE SIGNAL ;
    - m_match_tdata[64] ( PIN m_match_tdata[64] ) + USE SIGNAL ;
    - m_match_tlast ( PIN m_match_tlast ) + USE SIGNAL ;
    - m_match_tready ( PIN m_match_tready ) + USE SIGNAL ;
    - m_match_tvalid ( PIN m_match_tvalid ) + USE SIGNAL ;
    - pclk ( PIN pclk ) + USE SIGNAL ;
    - presetn ( PIN presetn ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - s_tuple_tdata[44] ( PIN s_tuple_tdata[44] ) + USE SIGNAL ;
    - s_tuple_tdata[8] ( PIN s_tuple_tdata[8] ) + USE SIGNAL ;
    - s_tuple_tready ( PIN s_tuple_tready ) + USE SIGNAL ;
    - s_tuple_tvalid ( PIN s_tuple_tvalid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
