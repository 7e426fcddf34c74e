VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dia ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 255420 170100 ) ;
PINS 2 ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20268 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 45132 ) N ;
END PINS
NETS 2 ;
    - eg_valid ( PIN eg_valid ) + USE SIGNAL
      + ROUTED M7 ( 20000 20000 ) ( 40000 * ) ;
    - fill_valid ( PIN fill_valid ) + USE SIGNAL
      + ROUTED M8 ( 20000 45000 ) ( * 60000 ) ;
END NETS
END DESIGN
