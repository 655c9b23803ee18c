# outline of the partition case, for its top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pcs_lane_pair
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.736 BY 10.8 ;
END pcs_lane_pair

END LIBRARY
