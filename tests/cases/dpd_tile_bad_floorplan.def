VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 139104 108000 ) ;
ROW ROW_0 asap7sc7p5t 18900 1350 FS DO 763 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 1688 STEP 64 LAYER M6 ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 11 ;
    - u_pipe\[0\].u_rec_ram.u_macro fakeram_256x128 + FIXED ( 1080 1104 ) N ;
    - u_pipe\[1\].u_rec_ram.u_macro fakeram_256x128 + FIXED ( 121304 1104 ) N ;
    - u_list_ram.u_macro fakeram_256x64 + FIXED ( 61192 1104 ) N ;
    - u_input.count_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 60000 ) N ;
    - u_input.count_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 42000 60000 ) N ;
    - u_input.count_reg\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 44000 60000 ) N ;
    - u_input.flag_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 46000 60000 ) N ;
    - u_acc.total_reg SDFHx1_ASAP7_75t_L + PLACED ( 18000 20000 ) N ;
    - _0001_ BUFx2_ASAP7_75t_L + PLACED ( 48000 60000 ) N ;
    - u_lane\[0\].gate_5 ICGx2_ASAP7_75t_R + PLACED ( 50000 60000 ) N ;
    - _0006_ TIELOx1_ASAP7_75t_R + PLACED ( 52000 60000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -68472 -144 ) ( 68472 144 )
        + FIXED ( 69552 90000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20004 107958 ) N ;
    - rec_valid + NET rec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50004 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60004 107958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60204 107958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 90000 ) ( 138024 90000 )
      NEW M5 0 + SHAPE STRIPE ( 30000 90000 ) via5_6_120_288_1_2_58_322 ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( u_input.count_reg\[0\] CLK ) ( u_input.count_reg\[1\] CLK ) ( u_input.count_reg\[2\] CLK ) ( u_input.flag_reg CLK ) ( u_acc.total_reg CLK ) ( u_lane\[0\].gate_5 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( _0001_ A ) + USE SIGNAL ;
    - _0002_ ( _0001_ Y ) ( u_input.count_reg\[0\] SI ) + USE SIGNAL ;
    - _0003_ ( u_input.count_reg\[0\] QN ) ( u_input.count_reg\[1\] SI ) ( u_input.count_reg\[2\] SI ) + USE SIGNAL ;
    - _0004_ ( u_input.count_reg\[2\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - rec_valid ( PIN rec_valid ) ( u_input.count_reg\[0\] D ) + USE SIGNAL ;
    - _0005_ ( _0006_ L ) ( u_lane\[0\].gate_5 SE ) + USE SIGNAL ;
END NETS
END DESIGN
