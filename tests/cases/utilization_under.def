VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_dec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - tie0 TIELOx1_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - decap0 DECAPx1_ASAP7_75t_R + PLACED ( 2970 0 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 3186 0 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 3294 0 ) N ;
    - fill2 FILLER_ASAP7_75t_R + PLACED ( 3402 0 ) N ;
    - fill3 FILLER_ASAP7_75t_R + PLACED ( 3510 0 ) N ;
    - fill4 FILLER_ASAP7_75t_R + PLACED ( 3618 0 ) N ;
    - fill5 FILLER_ASAP7_75t_R + PLACED ( 3726 0 ) N ;
    - fill6 FILLER_ASAP7_75t_R + PLACED ( 3834 0 ) N ;
    - fill7 FILLER_ASAP7_75t_R + PLACED ( 3942 0 ) N ;
    - fill8 FILLER_ASAP7_75t_R + PLACED ( 4050 0 ) N ;
    - fill9 FILLER_ASAP7_75t_R + PLACED ( 4158 0 ) N ;
    - fill10 FILLER_ASAP7_75t_R + PLACED ( 4266 0 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - fill11 FILLER_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - fill12 FILLER_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
    - fill13 FILLER_ASAP7_75t_R + PLACED ( 324 270 ) FS ;
    - fill14 FILLER_ASAP7_75t_R + PLACED ( 432 270 ) FS ;
    - fill15 FILLER_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - fill16 FILLER_ASAP7_75t_R + PLACED ( 648 270 ) FS ;
    - fill17 FILLER_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
    - fill18 FILLER_ASAP7_75t_R + PLACED ( 864 270 ) FS ;
    - fill19 FILLER_ASAP7_75t_R + PLACED ( 972 270 ) FS ;
    - fill20 FILLER_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - fill21 FILLER_ASAP7_75t_R + PLACED ( 1188 270 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
