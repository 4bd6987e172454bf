# three pins on each of the west, east and south edges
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
  SIZE 10.08 BY 8.64 ;
  SYMMETRY X Y ;
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.96 0 0.984 0.084 ;
    END
  END apb_psel
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.8 0 4.824 0.084 ;
    END
  END clk
  PIN m_match_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.996 2.88 10.08 2.904 ;
    END
  END m_match_tdata[0]
  PIN m_match_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.996 3.84 10.08 3.864 ;
    END
  END m_match_tlast
  PIN m_match_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.996 4.8 10.08 4.824 ;
    END
  END m_match_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.76 0 5.784 0.084 ;
    END
  END rst_n
  PIN s_tuple_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.4 0.084 2.424 ;
    END
  END s_tuple_tdata[0]
  PIN s_tuple_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.36 0.084 3.384 ;
    END
  END s_tuple_tdata[1]
  PIN s_tuple_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.32 0.084 4.344 ;
    END
  END s_tuple_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.887 0.351 2.431 8.289 ;
        RECT 5.887 0.351 6.431 8.289 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 3.886 0.351 4.43 8.289 ;
        RECT 7.886 0.351 8.43 8.289 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.08 8.64 ;
    LAYER M2 ;
      RECT 0 0 10.08 8.64 ;
    LAYER M3 ;
      RECT 0 0 10.08 8.64 ;
    LAYER M4 ;
      RECT 0.156 0.156 9.924 8.484 ;
  END
END hj_case
END LIBRARY
