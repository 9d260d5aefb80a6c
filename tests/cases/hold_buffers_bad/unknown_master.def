VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 3 ;
    - launch SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - capture SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_Q + SOURCE TIMING + PLACED ( 3240 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( launch CLK ) ( capture CLK ) + USE CLOCK ;
    - launch_q ( capture QN ) ( launch D ) + USE SIGNAL ;
    - launch_out ( launch QN ) ( hold1 A ) + USE SIGNAL ;
    - delayed ( hold1 Y ) ( capture D ) + USE SIGNAL ;
END NETS
END DESIGN
