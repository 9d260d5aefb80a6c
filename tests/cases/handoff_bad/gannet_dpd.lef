MACRO gannet_dpd
  SIZE 1 BY 1 ;
END gannet_dpd
END LIBRARY
