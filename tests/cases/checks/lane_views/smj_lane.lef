# ----------------------------------------------------------------------------
# smj_lane.lef  Outline of the small placed lane
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO smj_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 12.96 BY 4.32 ;
END smj_lane

END LIBRARY
