VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4142880 2071440 ) ;
COMPONENTS 4 ;
    - u_quarter0 fbm_quarter + FIXED ( 86880 22680 ) N ;
    - u_quarter1 fbm_quarter + FIXED ( 1086480 22680 ) S ;
    - u_quarter2 fbm_quarter + FIXED ( 2086080 22680 ) N ;
    - u_quarter3 fbm_quarter + FIXED ( 3095680 22680 ) N ;
END COMPONENTS
PINS 2 ;
    - fs0_valid + NET fs0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 500000 2071440 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 2300000 2071440 ) S ;
END PINS
NETS 2 ;
    - fs0_valid ( PIN fs0_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
