# a pin order reference with ports that the layout has not
VERSION 5.8 ;
DESIGN hj_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 217890 156870 ) ;
PINS 17 ;
    - s_tuple_tdata[8] + NET s_tuple_tdata[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 53100 ) N ;
    - s_tuple_tready + NET s_tuple_tready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 60204 ) N ;
    - s_tuple_tvalid + NET s_tuple_tvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 60396 ) N ;
    - s_tuple_tdata[44] + NET s_tuple_tdata[44] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 89388 ) N ;
    - m_match_tdata[64] + NET m_match_tdata[64] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 38508 ) N ;
    - m_match_tlast + NET m_match_tlast + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 63276 ) N ;
    - m_match_tready + NET m_match_tready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 63948 ) N ;
    - m_match_tvalid + NET m_match_tvalid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 64140 ) N ;
    - m_match_tdata[252] + NET m_match_tdata[252] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 217848 75180 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3180 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3660 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15372 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15468 42 ) N ;
    - apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 24396 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 91980 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 99852 42 ) N ;
    - debug_clk + NET debug_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 104652 42 ) N ;
END PINS
END DESIGN
