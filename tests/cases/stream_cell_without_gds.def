# Bad input for the stream-out: the kit ships no GDS for fakeram_256x64
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 45000 ) ;
COMPONENTS 2 ;
    - inverter INVx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - memory fakeram_256x64 + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
