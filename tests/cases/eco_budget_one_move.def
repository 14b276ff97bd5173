VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN budget_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 23 ;
    - u_logic.g0 NAND2x1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - u_logic.g1 NAND2x1_ASAP7_75t_R + PLACED ( 1540 2160 ) N ;
    - u_logic.g2 NAND2x1_ASAP7_75t_R + PLACED ( 2080 2160 ) N ;
    - u_logic.g3 NAND2x1_ASAP7_75t_R + PLACED ( 2620 2160 ) N ;
    - u_logic.g4 NAND2x1_ASAP7_75t_R + PLACED ( 3160 2160 ) N ;
    - u_logic.g5 NAND2x1_ASAP7_75t_R + PLACED ( 3700 2160 ) N ;
    - u_logic.g6 NAND2x1_ASAP7_75t_R + PLACED ( 4240 3240 ) FS ;
    - u_logic.g7 NAND2x1_ASAP7_75t_R + PLACED ( 4780 2160 ) N ;
    - u_logic.g8 NAND2x1_ASAP7_75t_R + PLACED ( 5320 2160 ) N ;
    - u_logic.g9 NAND2x1_ASAP7_75t_R + PLACED ( 5860 2160 ) N ;
    - u_logic.g10 NAND2x1_ASAP7_75t_R + PLACED ( 6400 2160 ) N ;
    - u_logic.g11 NAND2x1_ASAP7_75t_R + PLACED ( 6940 2160 ) N ;
    - u_logic.g12 NAND2x1_ASAP7_75t_R + PLACED ( 7480 2160 ) N ;
    - u_logic.g13 NAND2x1_ASAP7_75t_R + PLACED ( 8020 2160 ) N ;
    - u_logic.g14 NAND2x1_ASAP7_75t_R + PLACED ( 8560 2160 ) N ;
    - u_logic.g15 NAND2x1_ASAP7_75t_R + PLACED ( 9100 2160 ) N ;
    - u_logic.g16 NAND2x1_ASAP7_75t_R + PLACED ( 9640 2160 ) N ;
    - u_logic.g17 NAND2x1_ASAP7_75t_R + PLACED ( 10180 2160 ) N ;
    - u_logic.g18 NAND2x1_ASAP7_75t_R + PLACED ( 10720 2160 ) N ;
    - u_logic.g19 NAND2x1_ASAP7_75t_R + PLACED ( 11260 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - u_ram FAKERAM_CASE + FIXED ( 5000 8000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 12000 2160 ) N ;
END COMPONENTS
END DESIGN
