# Block for the via clash case: its via VIA23_CLASH has an M3 pad 90 nm wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
VIAS 1 ;
    - VIA23_CLASH + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) ;
END VIAS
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
      + ROUTED M2 ( 0 405 ) ( 567 * ) VIA23_CLASH ;
END NETS
END DESIGN
