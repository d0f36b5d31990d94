VERSION 5.8 ;
MACRO bin_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.000 BY 40.000 ;
END bin_slice
END LIBRARY
