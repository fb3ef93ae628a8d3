VERSION 5.8 ;
MACRO mcr_block
  CLASS BLOCK ;
  SIZE 139.0 BY 171.0 ;
END mcr_block
END LIBRARY
