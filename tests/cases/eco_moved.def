VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN driggs_tsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4785120 1595160 ) ;
COMPONENTS 3 ;
    - u_telemetry_logger.u_log_delay.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 678800 ) FS ;
    - u_pair0 lane_pair + FIXED ( 585120 102060 ) N ;
    - u_pair1 lane_pair + FIXED ( 1630560 102060 ) N ;
END COMPONENTS
PINS 2 ;
    - adc_lane0[0] + NET adc_lane0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 -360 ) ( 105 360 )
        + PLACED ( 700080 1594800 ) N ;
    - cor_valid + NET cor_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 -360 ) ( 105 360 )
        + PLACED ( 1236960 360 ) N ;
END PINS
END DESIGN
