# Hand-written block for the spare check's test layouts
VERSION 5.8 ;
MACRO spare_case_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8 BY 4 ;
END spare_case_block
END LIBRARY
