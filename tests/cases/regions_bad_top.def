VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN driggs_tsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4785120 1595160 ) ;
ROW ROW_0 CoreSite 20160 18900 N DO 9885 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 1572480 FS DO 9885 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_cordic.stage_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 102060 ) N ;
    - u_cordic.angle_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 800160 1398600 ) N ;
    - u_dump_reader.word_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1300320 1398600 ) N ;
END COMPONENTS
REGIONS 2 ;
    - u_cordic ( 707700 1394820 ) ( 957700 1553600 ) ;
    - u_dump_reader ( 900000 1394820 ) ( 1477700 1553600 ) ;
END REGIONS
GROUPS 2 ;
    - u_cordic u_cordic.stage_valid$_DFF_PP0_ u_cordic.angle_valid$_DFF_PP0_ + REGION u_cordic ;
    - u_dump_reader u_dump_reader.word_valid$_DFF_PP0_ + REGION u_dump_reader ;
END GROUPS
END DESIGN
