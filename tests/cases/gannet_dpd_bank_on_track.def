VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gannet_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 326052 309690 ) ;
ROW ROW_440_1 asap7sc7p5t 1080 119880 N DO 36 BY 1 STEP 54 0 ;
TRACKS X 116 DO 4074 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 3870 STEP 80 LAYER Pad ;
TRACKS X 116 DO 4074 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 3870 STEP 80 LAYER M9 ;
TRACKS X 116 DO 4074 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 3870 STEP 80 LAYER M8 ;
TRACKS X 16 DO 5095 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 4839 STEP 64 LAYER M7 ;
TRACKS X 60 DO 6792 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 4839 STEP 64 LAYER M6 ;
TRACKS X 12 DO 6793 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 6452 STEP 48 LAYER M5 ;
TRACKS X 45 DO 9056 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 6452 STEP 48 LAYER M4 ;
TRACKS X 9 DO 9057 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 8603 STEP 36 LAYER M3 ;
TRACKS X 9 DO 9057 STEP 36 LAYER M2 ;
TRACKS X 9 DO 9057 STEP 36 LAYER M2 ;
TRACKS X 9 DO 9057 STEP 36 LAYER M2 ;
TRACKS X 9 DO 9057 STEP 36 LAYER M2 ;
TRACKS X 9 DO 9057 STEP 36 LAYER M2 ;
TRACKS X 9 DO 9057 STEP 36 LAYER M2 ;
TRACKS X 9 DO 9057 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 1147 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 1147 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 1147 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 1147 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 1147 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 1147 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 1146 STEP 270 LAYER M2 ;
TRACKS X 9 DO 9057 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 8603 STEP 36 LAYER M1 ;
COMPONENTS 14 ;
    - u_bank_0.u_ram.u_macro fakeregfile_128x64 + FIXED ( 75586 137952 ) FN ;
    - u_bank_1.u_ram.u_macro fakeregfile_128x64 + FIXED ( 100146 137952 ) N ;
    - u_bank_2.u_ram.u_macro fakeregfile_128x64 + FIXED ( 119282 137952 ) FN ;
    - u_bank_3.u_ram.u_macro fakeregfile_128x64 + FIXED ( 143866 137952 ) N ;
    - u_bank_4.u_ram.u_macro fakeregfile_128x64 + FIXED ( 173810 137952 ) FN ;
    - u_bank_5.u_ram.u_macro fakeregfile_128x64 + FIXED ( 198398 137952 ) N ;
    - u_bank_6.u_ram.u_macro fakeregfile_128x64 + FIXED ( 217538 137952 ) FN ;
    - u_bank_7.u_ram.u_macro fakeregfile_128x64 + FIXED ( 242126 137952 ) N ;
    - u_tile_0 dpd_tile + FIXED ( 5184 2700 ) N ;
    - u_tile_1 dpd_tile + FIXED ( 168858 2700 ) N ;
    - u_tile_2 dpd_tile + FIXED ( 5184 189862 ) FS ;
    - u_tile_3 dpd_tile + FIXED ( 168858 189862 ) FS ;
    - u_arb_3.gate_2 ICGx2_ASAP7_75t_R + PLACED ( 150000 120000 ) N ;
    - spare_3_16_SDFHx1 SDFHx1_ASAP7_75t_L + PLACED ( 152000 120000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 163026 42 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_arb_3.gate_2 CLK ) + USE SIGNAL ;
    - _0001_ ( u_arb_3.gate_2 GCLK ) ( spare_3_16_SDFHx1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
