VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gannet_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 326052 309690 ) ;
ROW ROW_440_1 asap7sc7p5t 1080 119880 N DO 5979 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_apb_regs.ctrl_0 SDFHx1_ASAP7_75t_L + PLACED ( 160000 125000 ) N ;
    - u_apb_regs.ctrl_1 SDFHx1_ASAP7_75t_L + PLACED ( 164000 125000 ) N ;
    - u_arb_0.grant_0 SDFHx1_ASAP7_75t_L + PLACED ( 300000 150000 ) N ;
    - spare_regs_tie TIELOx1_ASAP7_75t_L + PLACED ( 162000 126000 ) N ;
    - spare_regs_0_AOI21x1 AOI21x1_ASAP7_75t_L + PLACED ( 162500 126000 ) N ;
    - spare_regs_34_NAND2x1 NAND2x1_ASAP7_75t_L + PLACED ( 163000 126000 ) N ;
    - spare_regs_55_TIEHIx1 TIEHIx1_ASAP7_75t_L + PLACED ( 163500 126000 ) N ;
    - spare_regs_56_SDFHx1 SDFHx1_ASAP7_75t_L + PLACED ( 162000 126270 ) FS ;
    - spare_regs_57_SDFHx1 SDFHx1_ASAP7_75t_L + PLACED ( 164000 126270 ) FS ;
    - spare_island_0_13_SDFHx1 SDFHx1_ASAP7_75t_L + PLACED ( 100000 180000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_arb_0.grant_0 CLK ) ( spare_island_0_13_SDFHx1 CLK ) + USE SIGNAL ;
    - apb_pclk ( PIN apb_pclk ) ( u_apb_regs.ctrl_0 CLK ) ( u_apb_regs.ctrl_1 CLK ) ( spare_regs_56_SDFHx1 CLK )
      ( spare_regs_57_SDFHx1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_apb_regs.ctrl_0 SE ) ( u_apb_regs.ctrl_1 SE ) ( u_arb_0.grant_0 SE )
      ( spare_regs_56_SDFHx1 SE ) ( spare_regs_57_SDFHx1 SE ) ( spare_island_0_13_SDFHx1 SE ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( u_apb_regs.ctrl_0 SI ) + USE SIGNAL ;
    - link_0 ( u_apb_regs.ctrl_0 QN ) ( u_apb_regs.ctrl_1 SI ) + USE SIGNAL ;
    - link_1 ( u_apb_regs.ctrl_1 QN ) ( spare_regs_56_SDFHx1 SI ) + USE SIGNAL ;
    - scan_out[39] ( PIN scan_out[39] ) ( spare_regs_56_SDFHx1 QN ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_arb_0.grant_0 SI ) + USE SIGNAL ;
    - spare_regs_low ( spare_regs_tie L ) ( spare_regs_0_AOI21x1 A1 ) ( spare_regs_0_AOI21x1 A2 )
      ( spare_regs_0_AOI21x1 B ) ( spare_regs_34_NAND2x1 A ) ( spare_regs_34_NAND2x1 B ) ( spare_regs_57_SDFHx1 D )
      ( spare_island_0_13_SDFHx1 D ) + USE SIGNAL ;
    - spare_regs_high ( spare_regs_55_TIEHIx1 H ) ( spare_regs_56_SDFHx1 D ) + USE SIGNAL ;
END NETS
END DESIGN
