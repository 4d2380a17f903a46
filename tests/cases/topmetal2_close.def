VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topmetal2_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE RING ( 20000 50000 ) ( 220000 50000 ) ;
- VSS + USE GROUND
  + ROUTED TopMetal2 10000 + SHAPE RING ( 20000 64000 ) ( 220000 64000 )
    NEW TopMetal2 10000 + SHAPE RING ( 20000 84000 ) ( 220000 84000 ) ;
END SPECIALNETS
END DESIGN
