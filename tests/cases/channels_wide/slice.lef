VERSION 5.8 ;
MACRO flt_slice
  CLASS BLOCK ;
  SIZE 178.2 BY 178.2 ;
END flt_slice
MACRO test_cell
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END test_cell
END LIBRARY
