VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 2000 ) ( 10000 3000 ) ;
END BLOCKAGES
END DESIGN
