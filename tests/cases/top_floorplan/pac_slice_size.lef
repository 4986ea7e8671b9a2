VERSION 5.8 ;
MACRO pac_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 129.600 BY 206.280 ;
END pac_slice
END LIBRARY
