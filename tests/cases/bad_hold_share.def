# Hold buffers take about a third of the cell area, against the limit of 10%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_hold_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1000 2080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1000 2350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1000 2620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1000 2890 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1000 3160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1000 3430 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1000 3700 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1000 3970 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1000 4240 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1000 4510 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1000 4780 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1000 5050 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1000 5320 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1000 5590 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1000 5860 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1000 6130 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1000 6400 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1000 6670 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1000 6940 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1000 7210 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1000 7480 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1000 7750 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1000 8020 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1000 8290 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1000 8560 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1000 8830 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1000 9100 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1000 9370 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1000 9640 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1000 9910 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1000 10180 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1000 10450 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1000 10720 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1000 10990 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1000 11260 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1000 11530 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - hold0 BUFx4_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 1500 1000 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 2500 1000 ) N ;
    - hold4 BUFx4_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - hold5 BUFx4_ASAP7_75t_R + PLACED ( 3500 1000 ) N ;
    - _0_ NAND2x1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - _1_ NAND2x1_ASAP7_75t_R + PLACED ( 4500 1000 ) N ;
    - _2_ NAND2x1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - _3_ NAND2x1_ASAP7_75t_R + PLACED ( 5500 1000 ) N ;
    - _4_ NAND2x1_ASAP7_75t_R + PLACED ( 1000 1270 ) N ;
    - _5_ NAND2x1_ASAP7_75t_R + PLACED ( 1500 1270 ) N ;
    - _6_ NAND2x1_ASAP7_75t_R + PLACED ( 2000 1270 ) N ;
    - _7_ NAND2x1_ASAP7_75t_R + PLACED ( 2500 1270 ) N ;
    - _8_ NAND2x1_ASAP7_75t_R + PLACED ( 3000 1270 ) N ;
    - _9_ NAND2x1_ASAP7_75t_R + PLACED ( 3500 1270 ) N ;
    - _10_ NAND2x1_ASAP7_75t_R + PLACED ( 4000 1270 ) N ;
    - _11_ NAND2x1_ASAP7_75t_R + PLACED ( 4500 1270 ) N ;
    - _12_ NAND2x1_ASAP7_75t_R + PLACED ( 5000 1270 ) N ;
    - _13_ NAND2x1_ASAP7_75t_R + PLACED ( 5500 1270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1540 ) N ;
END COMPONENTS
END DESIGN
