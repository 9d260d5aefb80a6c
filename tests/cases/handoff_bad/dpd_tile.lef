MACRO dpd_tile
  SIZE 1 BY 1 ;
END dpd_tile
END LIBRARY
