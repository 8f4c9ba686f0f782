VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_long_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020000 30000 ) ;
COMPONENTS 1 ;
    - load sg13g2_inv_1 + PLACED ( 10080 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - floating + NET floating + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1010550 9245 ) N ;
END PINS
NETS 1 ;
    - floating ( PIN floating ) ( load A ) + USE SIGNAL
      + ROUTED Metal2 ( 10550 9245 ) ( 1010550 * )
      NEW Metal1 ( 10550 9245 ) Via1_YY ;
END NETS
END DESIGN
