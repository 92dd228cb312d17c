# expect: pins
# lane0_valid moved from the west edge to the south edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brx_top ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
  - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
    + PORT
      + LAYER Metal2 ( -130 0 ) ( 130 1000 )
      + PLACED ( 100320 0 ) N ;
END PINS
END DESIGN
