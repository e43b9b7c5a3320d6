# Partition outlines for the channel case

VERSION 5.8 ;

MACRO wbf_slice
  CLASS BLOCK ;
  SIZE 78.57 BY 147.96 ;
END wbf_slice

MACRO wbf_ctrl
  CLASS BLOCK ;
  SIZE 32.94 BY 147.96 ;
END wbf_ctrl

END LIBRARY
