VERSION 5.8 ;
MACRO pac_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 21.6 ;
  OBS
    LAYER M6 ;
      RECT 0 0 20 21.6 ;
  END
END pac_slice
END LIBRARY
