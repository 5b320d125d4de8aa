VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO vsb_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 67.824 BY 67.808 ;
END vsb_tile
END LIBRARY
