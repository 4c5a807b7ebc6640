VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO legalise_low_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 784.48 BY 7.56 ;
END legalise_low_macro

END LIBRARY
