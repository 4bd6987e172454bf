# a larger outline, and clk moved from the south edge to the north edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hj_case
  FOREIGN hj_case 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 11.04 BY 9.12 ;
  SYMMETRY X Y ;
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.44 0 1.464 0.084 ;
    END
  END apb_psel
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.28 9.036 5.304 9.12 ;
    END
  END clk
  PIN m_match_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.956 3.36 11.04 3.384 ;
    END
  END m_match_tdata[0]
  PIN m_match_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.956 4.32 11.04 4.344 ;
    END
  END m_match_tlast
  PIN m_match_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.956 5.28 11.04 5.304 ;
    END
  END m_match_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.24 0 6.264 0.084 ;
    END
  END rst_n
  PIN s_tuple_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.88 0.084 2.904 ;
    END
  END s_tuple_tdata[0]
  PIN s_tuple_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.84 0.084 3.864 ;
    END
  END s_tuple_tdata[1]
  PIN s_tuple_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.8 0.084 4.824 ;
    END
  END s_tuple_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.887 0.351 2.431 8.769 ;
        RECT 5.887 0.351 6.431 8.769 ;
        RECT 9.887 0.351 10.431 8.769 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 3.886 0.351 4.43 8.769 ;
        RECT 7.886 0.351 8.43 8.769 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 11.04 9.12 ;
    LAYER M2 ;
      RECT 0 0 11.04 9.12 ;
    LAYER M3 ;
      RECT 0 0 11.04 9.12 ;
    LAYER M4 ;
      RECT 0.156 0.156 10.884 8.964 ;
  END
END hj_case
END LIBRARY
