VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_vias_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 2 ;
    - VIA45_1_10_58_58 + RECT M4 ( -284 -12 ) ( 284 12 ) + RECT M5 ( -300 -23 ) ( 300 23 ) + RECT V4 ( 249 -12 ) ( 273 12 ) ;
    - VIA45_1_8_58_58 + RECT M4 ( -236 -48 ) ( 236 48 ) + RECT M5 ( -236 -23 ) ( 236 23 ) + RECT V4 ( 191 -12 ) ( 215 12 ) ;
END VIAS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 600 + SHAPE STRIPE ( 17580 1104 ) ( 17580 19000 )
      NEW M4 0 + SHAPE STRIPE ( 17580 5000 ) VIA45_1_10_58_58
      NEW M4 0 + SHAPE STRIPE ( 17516 58752 ) VIA45_1_8_58_58 ;
END SPECIALNETS
END DESIGN
