VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 174258 134460 ) ;
COMPONENTS 11 ;
    - u_macro_0 fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - u_macro_1 fakeram_256x128 + FIXED ( 17800 1080 ) N ;
    - u_macro_2 fakeram_256x128 + FIXED ( 34520 1080 ) N ;
    - u_macro_3 fakeram_256x128 + FIXED ( 51240 1080 ) N ;
    - u_macro_4 fakeram_256x128 + FIXED ( 67960 1080 ) N ;
    - u_macro_5 fakeram_256x128 + FIXED ( 84680 1080 ) N ;
    - u_macro_6 fakeram_256x128 + FIXED ( 101400 1080 ) N ;
    - u_macro_7 fakeram_256x128 + FIXED ( 118120 1080 ) N ;
    - u_macro_8 fakeram_256x128 + FIXED ( 134840 1080 ) N ;
    - u_macro_9 fakeram_256x128 + FIXED ( 151560 1080 ) N ;
    - u_macro_10 fakeram_256x128 + FIXED ( 168280 1080 ) N ;
END COMPONENTS
END DESIGN
