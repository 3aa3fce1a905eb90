VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS X 60 DO 208 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1000 0 ) ( 1000 10000 )
      NEW M7 544 + SHAPE STRIPE ( 3000 0 ) ( 3000 10000 )
      NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M7 544 + SHAPE STRIPE ( 7000 0 ) ( 7000 10000 )
      NEW M7 544 + SHAPE STRIPE ( 9000 0 ) ( 9000 10000 )
      NEW M6 0 + SHAPE STRIPE ( 1000 5000 ) VIA67 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 544 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 ) ;
END SPECIALNETS
END DESIGN
