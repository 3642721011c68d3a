VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN avu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 450576 305640 ) ;

COMPONENTS 5 ;
    - u_sched avu_sched + FIXED ( 11664 10800 ) N ;
    - u_slice0 avu_slice + FIXED ( 143856 158760 ) N ;
    - u_slice1 avu_slice + FIXED ( 303264 158760 ) N ;
    - u_slice2 avu_slice + FIXED ( 143856 11880 ) FS ;
    - u_slice3 avu_slice + FIXED ( 297216 11880 ) FS ;
END COMPONENTS

END DESIGN
