# Sixty flops in three short rows fill the core far past 70%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_utilization ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 60 ;
    - _0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - _1_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1500 1000 ) N ;
    - _2_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - _3_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2500 1000 ) N ;
    - _4_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - _5_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3500 1000 ) N ;
    - _6_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - _7_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4500 1000 ) N ;
    - _8_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - _9_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5500 1000 ) N ;
    - _10_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1270 ) N ;
    - _11_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1500 1270 ) N ;
    - _12_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1270 ) N ;
    - _13_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2500 1270 ) N ;
    - _14_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1270 ) N ;
    - _15_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3500 1270 ) N ;
    - _16_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1270 ) N ;
    - _17_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4500 1270 ) N ;
    - _18_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1270 ) N ;
    - _19_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5500 1270 ) N ;
    - _20_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1540 ) N ;
    - _21_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1500 1540 ) N ;
    - _22_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1540 ) N ;
    - _23_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2500 1540 ) N ;
    - _24_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1540 ) N ;
    - _25_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3500 1540 ) N ;
    - _26_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1540 ) N ;
    - _27_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4500 1540 ) N ;
    - _28_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1540 ) N ;
    - _29_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5500 1540 ) N ;
    - _30_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1810 ) N ;
    - _31_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1500 1810 ) N ;
    - _32_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1810 ) N ;
    - _33_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2500 1810 ) N ;
    - _34_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1810 ) N ;
    - _35_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3500 1810 ) N ;
    - _36_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1810 ) N ;
    - _37_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4500 1810 ) N ;
    - _38_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1810 ) N ;
    - _39_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5500 1810 ) N ;
    - _40_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2080 ) N ;
    - _41_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1500 2080 ) N ;
    - _42_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2080 ) N ;
    - _43_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2500 2080 ) N ;
    - _44_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2080 ) N ;
    - _45_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3500 2080 ) N ;
    - _46_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2080 ) N ;
    - _47_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4500 2080 ) N ;
    - _48_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2080 ) N ;
    - _49_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5500 2080 ) N ;
    - _50_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2350 ) N ;
    - _51_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1500 2350 ) N ;
    - _52_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2350 ) N ;
    - _53_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2500 2350 ) N ;
    - _54_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2350 ) N ;
    - _55_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3500 2350 ) N ;
    - _56_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2350 ) N ;
    - _57_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4500 2350 ) N ;
    - _58_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2350 ) N ;
    - _59_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5500 2350 ) N ;
END COMPONENTS
END DESIGN
