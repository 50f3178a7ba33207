VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - PHY_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - u_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 4104 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
    - input2 BUFx2_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - hold3 HB1xp67_ASAP7_75t_L + PLACED ( 2052 1350 ) FS ;
    - output4 BUFx2_ASAP7_75t_L + PLACED ( 2376 1350 ) FS ;
    - _2_ BUFx2_ASAP7_75t_L + PLACED ( 2808 1350 ) FS ;
    - output5 BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 4536 1080 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
END DESIGN
