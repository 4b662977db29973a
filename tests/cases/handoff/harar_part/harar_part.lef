VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO harar_part
  CLASS BLOCK ;
  SIZE 1884 BY 941.22 ;
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1092 LAYER Metal4 ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 58.94 0 59.14 1 ;
    END
  END cfg_req
END harar_part

END LIBRARY
