# expect: macro_orientation
# A queue macro turned by 180 degrees, which puts its pins on the wrong edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 1 ;
    - g_queue\[0\].u_queue.u_sram.u_macro fakeregfile_64x64 + FIXED ( 2160 2160 ) S ;
END COMPONENTS
END DESIGN
