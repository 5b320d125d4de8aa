VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN truncated ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 3080 1080 ) N ;
END COMPONENTS
END DESIGN
