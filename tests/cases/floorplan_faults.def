VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mirepoix_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278100 186840 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_0_3 asap7sc7p5t 62316 2160 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_0_5 asap7sc7p5t 96552 2160 N DO 239 BY 1 STEP 54 0 ;
ROW ROW_0_6 asap7sc7p5t 130248 2160 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_0_7 asap7sc7p5t 163998 2160 N DO 786 BY 1 STEP 54 0 ;
ROW ROW_0_8 asap7sc7p5t 227232 2160 N DO 239 BY 1 STEP 54 0 ;
ROW ROW_0_9 asap7sc7p5t 260928 2160 N DO 278 BY 1 STEP 54 0 ;
ROW ROW_675_1 asap7sc7p5t 2160 184410 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_675_3 asap7sc7p5t 62316 184410 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_675_5 asap7sc7p5t 96552 184410 FS DO 239 BY 1 STEP 54 0 ;
ROW ROW_675_6 asap7sc7p5t 130248 184410 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_675_7 asap7sc7p5t 163998 184410 FS DO 786 BY 1 STEP 54 0 ;
ROW ROW_675_8 asap7sc7p5t 227232 184410 FS DO 239 BY 1 STEP 54 0 ;
ROW ROW_675_9 asap7sc7p5t 260928 184410 FS DO 278 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_context.u_crd0.u_macro fakeram_256x64 + FIXED ( 145260 2160 ) FN ;
    - u_context.u_crd1.u_macro fakeram_256x64 + FIXED ( 145260 142656 ) FN ;
    - u_context.u_crd2.u_macro fakeram_256x64 + FIXED ( 208494 2160 ) E ;
    - u_context.u_crd3.u_macro fakeram_256x64 + FIXED ( 208494 142656 ) N ;
    - u_context.u_ctx0.u_macro fakeram_256x128 + FIXED ( 111510 2160 ) FN ;
    - u_context.u_ctx1.u_macro fakeram_256x128 + FIXED ( 111510 100656 ) FN ;
    - u_context.u_ctx2.u_macro fakeram_256x128 + FIXED ( 242190 2160 ) N ;
    - u_context.u_ctx3.u_macro fakeram_256x128 + FIXED ( 242190 95656 ) N ;
    - u_ingress.g_bank\[0\].g0.u_lnk0.u_macro fakeram7_256x32 + FIXED ( 86184 2160 ) FN ;
    - u_ingress.g_bank\[0\].g0.u_pay0.u_macro fakeram_256x128 + FIXED ( 26352 2160 ) N ;
    - u_ingress.g_bank\[1\].g1.u_lnk1.u_macro fakeram7_256x32 + FIXED ( 86184 142656 ) FN ;
    - u_ingress.g_bank\[1\].g1.u_pay1.u_macro fakeram_256x128 + FIXED ( 26352 100656 ) N ;
    - u_ingress.g_bank\[2\].g2.u_lnk2.u_macro fakeram7_256x32 + FIXED ( 77328 2160 ) N ;
    - u_ingress.g_bank\[2\].g2.u_pay2.u_macro fakeram_256x128 + FIXED ( 43578 2160 ) FN ;
    - u_ingress.g_bank\[3\].g3.u_lnk3.u_macro fakeram7_256x32 + FIXED ( 77328 142656 ) N ;
    - u_ingress.g_bank\[3\].g3.u_pay3.u_macro fakeram_256x128 + FIXED ( 43578 100656 ) FN ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 44000 50000 ) N ;
END COMPONENTS
PINS 5 ;
    - apb_sel + NET apb_sel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 165516 186798 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 205968 186805 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 36828 ) N ;
    - rel_valid + NET rel_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4380 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10956 186798 ) N ;
END PINS
END DESIGN
