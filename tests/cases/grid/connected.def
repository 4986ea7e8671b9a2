VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 2000 ) ( 10000 3000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
- VDD ( PIN VDD ) ( tap_1 VDD ) ( eco_cell_1 VDD ) + USE POWER
  + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 )
  NEW M2 72 + SHAPE STRIPE ( 500 0 ) ( 500 10000 ) ;
- VSS ( PIN VSS ) ( tap_1 VSS ) + USE GROUND
  + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 )
  NEW M2 72 + SHAPE STRIPE ( 900 0 ) ( 900 10000 ) ;
END SPECIALNETS
END DESIGN
