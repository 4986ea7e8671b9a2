VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pac_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 21600 ) ;
TRACKS Y 16 DO 337 STEP 64 LAYER M6 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
NETS 2 ;
- between_bands
  + ROUTED M6 ( 1000 8080 ) ( 5000 8080 ) ;
- in_middle_band
  + ROUTED M6 ( 1000 10832 ) ( 5000 10832 ) ;
END NETS
END DESIGN
