VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 24000 ) ;
COMPONENTS 10 ;
    - g_tile\[0\].u_tile vsb_tile + FIXED ( 1000 1000 ) N ;
    - g_tile\[1\].u_tile vsb_tile + FIXED ( 11000 1000 ) N ;
    - g_tile\[2\].u_tile vsb_tile + FIXED ( 21000 1000 ) N ;
    - g_tile\[3\].u_tile vsb_tile + FIXED ( 31000 1000 ) N ;
    - g_tile\[4\].u_tile vsb_tile + FIXED ( 1000 15000 ) FS ;
    - g_tile\[5\].u_tile vsb_tile + FIXED ( 11000 15000 ) FS ;
    - g_tile\[6\].u_tile vsb_tile + FIXED ( 21000 15000 ) FS ;
    - g_tile\[7\].u_tile vsb_tile + FIXED ( 31000 15000 ) FS ;
    - g_tile\[5\].u_tile_7 TIEHIx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 14000 10260 ) N ;
    - u_d BUFx2_ASAP7_75t_L + PLACED ( 20000 11340 ) N ;
END COMPONENTS
END DESIGN
