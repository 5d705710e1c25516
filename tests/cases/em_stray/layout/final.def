VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_stray ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 15120 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 105 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 2 ;
    - inverter_low sg13g2_inv_1 + PLACED ( 10080 3780 ) N ;
    - inverter_high sg13g2_inv_1 + PLACED ( 10080 7560 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 55200 7560 )
      NEW Metal2 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 15120 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 7560 ) via1_2_4000_440_1_10_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 55200 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 11340 ) ( 55200 11340 )
      NEW Metal2 4000 + SHAPE STRIPE ( 40000 0 ) ( 40000 15120 )
      NEW Metal1 0 + SHAPE STRIPE ( 40000 3780 ) via1_2_4000_440_1_10_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 40000 11340 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
