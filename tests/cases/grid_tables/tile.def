VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsb_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 146 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 12 DO 208 STEP 48 LAYER M5 ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 2000 ) ( 10000 2000 )
      NEW M5 120 + SHAPE STRIPE ( 3000 1000 ) ( 3000 9000 )
      NEW M5 0 + SHAPE STRIPE ( 3000 2000 ) via5_6_120_288_1_2_58_322 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 6000 ) ( 10000 6000 )
      NEW M5 120 + SHAPE STRIPE ( 3192 1000 ) ( 3192 9000 )
      NEW M5 0 + SHAPE STRIPE ( 3192 6000 ) via5_6_120_288_1_2_58_322 ;
END SPECIALNETS
END DESIGN
