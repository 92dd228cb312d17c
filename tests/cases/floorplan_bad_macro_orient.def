# expect: orientation
# Ring 2 turned R0, its pins facing the back-to-back gap instead of channel A
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brx_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
  - g_ring\[2\].u_ring.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 300000 300000 ) N ;
END COMPONENTS
END DESIGN
