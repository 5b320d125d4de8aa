VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 1103 BY 1 STEP 54 0 ;
TRACKS X 116 DO 517 STEP 116 LAYER M9 ;
TRACKS Y 116 DO 517 STEP 116 LAYER M8 ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M6 ;
VIAS 2 ;
    - via6_7_544_288_3_2_340_80 + VIARULE M7_M6widePWR1p152 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48  + ENCLOSURE 96 128 96 16  + ROWCOL 3 2  ;
    - via8_9_1600_1600_2_2_114_114 + VIARULE M9_M8widePWR1p152 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 723 723 723 723  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 2 ;
    - g_tile\[0\].u_tile vsb_tile + FIXED ( 12096 5056 ) N ;
    - g_tile\[4\].u_tile vsb_tile + FIXED ( 12096 44992 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 25000 340 ) ( 25000 59660 )
      NEW M8 1600 + SHAPE STRIPE ( 340 25000 ) ( 59660 25000 )
      NEW M8 0 + SHAPE STRIPE ( 25000 25000 ) via8_9_1600_1600_2_2_114_114
      NEW M7 544 + SHAPE STRIPE ( 15000 340 ) ( 15000 59660 )
      NEW M7 0 + SHAPE STRIPE ( 15000 7056 ) via6_7_544_288_3_2_340_80
      NEW M7 0 + SHAPE STRIPE ( 15000 52936 ) via6_7_544_288_3_2_340_80 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 340 30400 ) ( 59660 30400 )
      NEW M7 544 + SHAPE STRIPE ( 17700 340 ) ( 17700 30000 )
      NEW M7 0 + SHAPE STRIPE ( 17700 11056 ) via6_7_544_288_3_2_340_80 ;
END SPECIALNETS
END DESIGN
