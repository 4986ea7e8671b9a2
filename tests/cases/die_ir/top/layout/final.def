VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pac_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 50000 ) ;
COMPONENTS 4 ;
    - u_slice0 pac_slice + FIXED ( 5000 28000 ) N ;
    - u_slice1 pac_slice + FIXED ( 5000 2000 ) FS ;
    - u_dist.sel_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 24300 ) N ;
    - u_merge.out_reg DFFHQNx1_ASAP7_75t_R
      + PLACED ( 19000 25000 ) FS ;
END COMPONENTS
END DESIGN
