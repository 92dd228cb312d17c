# expect: layers
# lane0_valid on TopMetal1, which is kept for the supply straps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brx_top ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
  - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
    + PORT
      + LAYER TopMetal1 ( -1000 -820 ) ( 1000 820 )
      + PLACED ( 1000 500000 ) E ;
END PINS
END DESIGN
