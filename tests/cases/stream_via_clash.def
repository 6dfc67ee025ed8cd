# Bad input for the stream-out: VIA23_CLASH has a 120 nm M3 pad here and 90 nm in stream_block
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
VIAS 1 ;
    - VIA23_CLASH + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -60 -14 ) ( 60 14 ) ;
END VIAS
COMPONENTS 1 ;
    - block stream_block + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 1 ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + PLACED ( 2700 1485 ) N ;
END PINS
NETS 1 ;
    - b ( PIN b )
      + ROUTED M2 ( 2700 1485 ) ( 3500 * ) VIA23_CLASH ;
END NETS
END DESIGN
