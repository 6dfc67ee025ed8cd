# Bad input for the stream-out: the second via of net a is in no LEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 1 ;
    - inverter INVx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 405 ) N ;
END PINS
NETS 1 ;
    - a ( PIN a ) ( inverter A )
      + ROUTED M2 ( 0 405 ) ( 567 * ) VIA12
      NEW M2 ( 567 405 ) ( 567 648 ) VIA23_UNDEFINED ;
END NETS
END DESIGN
