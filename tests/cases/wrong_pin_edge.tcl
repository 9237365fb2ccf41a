# writes a DEF patch that moves the north pin m2s_req_valid onto the south edge
set pin m2s_req_valid
set x 40000
puts "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN snoop_filter_slice ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - $pin + NET $pin + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( $x 35 ) N ;
END PINS
END DESIGN"
