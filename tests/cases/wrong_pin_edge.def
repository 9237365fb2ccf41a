VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snoop_filter_slice ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - m2s_req_valid + NET m2s_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 40000 35 ) N ;
END PINS
END DESIGN
