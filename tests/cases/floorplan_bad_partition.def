VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1035360 1330560 ) ;
COMPONENTS 2 ;
    - u_capture.u_memory0.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 4800 1207780 ) N ;
    - u_capture.u_memory1.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 400000 600000 ) S ;
END COMPONENTS
PINS 6 ;
    - raw_lane0[0] + NET raw_lane0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 -360 ) ( 105 360 )
        + PLACED ( 100080 1330200 ) N ;
    - xw_in0[0] + NET xw_in0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -105 ) ( 360 105 )
        + PLACED ( 1035000 500220 ) N ;
    - xe_out0[0] + NET xe_out0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -105 ) ( 360 105 )
        + PLACED ( 1035000 400260 ) N ;
    - cor_lane0[0] + NET cor_lane0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 500000 1000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 -360 ) ( 105 360 )
        + PLACED ( 500160 1330200 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 -360 ) ( 105 360 )
        + PLACED ( 500640 1330200 ) N ;
END PINS
NETS 6 ;
    - raw_lane0[0] ( PIN raw_lane0[0] ) ;
    - xw_in0[0] ( PIN xw_in0[0] ) ;
    - xe_out0[0] ( PIN xe_out0[0] ) ;
    - cor_lane0[0] ( PIN cor_lane0[0] ) ;
    - scan_en ( PIN scan_en ) ;
    - test_mode ( PIN test_mode ) ;
END NETS
END DESIGN
