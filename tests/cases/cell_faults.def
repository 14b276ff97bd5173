VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 50 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
- adder_0 FAx1_ASAP7_75t_SL + PLACED ( 108 0 ) FS ;
- half_0 HAxp5_ASAP7_75t_R + PLACED ( 1404 0 ) FS ;
- parity_0 XOR2xp5_ASAP7_75t_L + PLACED ( 2160 0 ) FS ;
- parity_1 XNOR2xp5_ASAP7_75t_SL + PLACED ( 3024 0 ) FS ;
- fast_0 NAND2x2_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
- fast_1 BUFx12f_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
- fast_2 INVx13_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
- plain_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
- plain_1 DFFHQNx3_ASAP7_75t_L + PLACED ( 1620 540 ) FS ;
- plain_2 DFFHQNx3_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
- plain_3 DFFHQNx3_ASAP7_75t_L + PLACED ( 0 810 ) N ;
END COMPONENTS
END DESIGN
