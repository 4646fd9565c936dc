VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbm_quarter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 923520 1591380 ) ;
COMPONENTS 1 ;
    - g_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 5280 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - fs_valid + NET fs_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 450000 1591380 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 460000 1591380 ) S ;
END PINS
NETS 2 ;
    - fs_valid ( PIN fs_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
