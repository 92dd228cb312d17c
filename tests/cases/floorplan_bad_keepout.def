# expect: keepout
# The queue moved into the west band, away from its blockages
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brx_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
  - u_out_queue.u_queue_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100320 60480 ) FS ;
END COMPONENTS
END DESIGN
