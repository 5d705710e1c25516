VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lane_pair
  FOREIGN lane_pair 0 0 ;
  CLASS BLOCK ;
  SIZE 1005.12 BY 1292.76 ;
  PIN dump
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  458.78 1292.04 458.98 1292.76 ;
    END
  END dump
  PIN cor_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  651.74 0 651.94 0.72 ;
    END
  END cor_valid
END lane_pair

END LIBRARY
