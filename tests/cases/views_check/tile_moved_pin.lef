VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vsb_tile
  CLASS BLOCK ;
  FOREIGN vsb_tile 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.16 10.763 2.178 10.8 ;
    END
  END core_clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.308 10.716 4.332 10.8 ;
    END
  END data_in
  # data_out stands on the east edge here, and on the north edge in the routed DEF
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 10.763 8.64 10.8 8.658 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 10.8 ;
  END
END vsb_tile

END LIBRARY
