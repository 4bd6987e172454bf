# a smaller outline, and m_match_tdata[0] and m_match_tlast swapped along the east edge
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
  SIZE 9.6 BY 8.16 ;
  SYMMETRY X Y ;
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.48 0 0.504 0.084 ;
    END
  END apb_psel
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.32 0 4.344 0.084 ;
    END
  END clk
  PIN m_match_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.516 3.6 9.6 3.624 ;
    END
  END m_match_tdata[0]
  PIN m_match_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.516 2.64 9.6 2.664 ;
    END
  END m_match_tlast
  PIN m_match_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.516 4.56 9.6 4.584 ;
    END
  END m_match_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.28 0 5.304 0.084 ;
    END
  END rst_n
  PIN s_tuple_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.16 0.084 2.184 ;
    END
  END s_tuple_tdata[0]
  PIN s_tuple_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.12 0.084 3.144 ;
    END
  END s_tuple_tdata[1]
  PIN s_tuple_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.08 0.084 4.104 ;
    END
  END s_tuple_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.887 0.351 2.431 7.809 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 3.886 0.351 4.43 7.809 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 9.6 8.16 ;
    LAYER M2 ;
      RECT 0 0 9.6 8.16 ;
    LAYER M3 ;
      RECT 0 0 9.6 8.16 ;
    LAYER M4 ;
      RECT 0.156 0.156 9.444 8.004 ;
  END
END hj_case
END LIBRARY
