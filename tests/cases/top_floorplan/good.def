# Small placed top that keeps every floorplan rule.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pac_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 552784 467413 ) ;
TRACKS X 60 DO 11515 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 7303 STEP 64 LAYER M6 ;
COMPONENTS 8 ;
    - u_slice0 pac_slice + FIXED ( 2160 258944 ) N ;
    - u_slice1 pac_slice + FIXED ( 141792 258944 ) N ;
    - u_slice2 pac_slice + FIXED ( 281376 258944 ) N ;
    - u_slice3 pac_slice + FIXED ( 421008 258944 ) N ;
    - u_slice4 pac_slice + FIXED ( 2160 2200 ) FS ;
    - u_slice5 pac_slice + FIXED ( 141792 2200 ) FS ;
    - u_slice6 pac_slice + FIXED ( 281376 2200 ) FS ;
    - u_slice7 pac_slice + FIXED ( 421008 2200 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 50 242700 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 552734 208812 ) N ;
    - mem0_rd_valid + NET mem0_rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + FIXED ( 66876 467363 ) N ;
    - mem5_rd_line[3] + NET mem5_rd_line[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + FIXED ( 151692 50 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 18572 25085 ) ( 18572 437885 )
      NEW M8 1600 + SHAPE STRIPE ( 8288 25885 ) ( 548832 25885 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M8 1600 + SHAPE STRIPE ( 21372 25085 ) ( 21372 437885 ) NEW M9 1600 + SHAPE STRIPE ( 21372 25085 ) ( 21372 437885 ) + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) + ROUTED M2 ( 50 242700 ) ( 2000 * ) + USE SIGNAL ;
END NETS
END DESIGN
