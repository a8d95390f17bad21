# Abstract that still holds the withdrawn node-store RAM

MACRO fakeram7_2048x39
  FOREIGN fakeram7_2048x39 0 0 ;
  CLASS BLOCK ;
  SIZE 1 BY 1 ;
END fakeram7_2048x39

