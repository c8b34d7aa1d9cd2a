VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pde_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 20 ;
END pde_slice

END LIBRARY
