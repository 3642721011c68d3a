VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN avu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 450576 305640 ) ;

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 5000 261 ) ( 5000 305379 )
      NEW M9 2000 + SHAPE STRIPE ( 30000 261 ) ( 30000 305379 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 11250 261 ) ( 11250 305379 ) ;
END SPECIALNETS

END DESIGN
