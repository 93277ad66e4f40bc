# Tile with one channel widened to 12 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xab_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176000 460000 ) ;
COMPONENTS 4 ;
    - u_slice0 xab_slice + FIXED ( 5080 100000 ) N ;
    - u_slice1 xab_slice + FIXED ( 45422 100000 ) N ;
    - u_slice2 xab_slice + FIXED ( 93764 100000 ) N ;
    - u_slice3 xab_slice + FIXED ( 134106 100000 ) N ;
END COMPONENTS
END DESIGN
