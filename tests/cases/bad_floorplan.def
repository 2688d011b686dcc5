VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmr_hub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 410800 300000 ) ;
ROW ROW_0 asap7sc7p5t 5400 5400 N DO 7407 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_core\[0\].u_group.u_line_low.u_sram.u_macro fakeram7_64x256 + FIXED ( 5400 80000 ) W ;
    - g_core\[0\].u_group.u_line_high.u_sram.u_macro fakeram7_64x256 + FIXED ( 20000 80000 ) N ;
    - g_core\[1\].u_group.u_line_low.u_sram.u_macro fakeram7_64x256 + FIXED ( 100000 248000 ) N ;
    - u_state_engine.u_stage0.u_macro fakeram7_128x64 + FIXED ( 10000 10000 ) N ;
    - u_voter.voted\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 85000 ) N ;
    - _100_ BUFx2_ASAP7_75t_R + PLACED ( 200000 150000 ) N ;
END COMPONENTS
PINS 3 ;
    - a_awvalid + NET a_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 42 ) N ;
    - m_awvalid + NET m_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 410758 150000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205000 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 5400 5400 ) ( 405400 5400 ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - a_awvalid ( PIN a_awvalid ) ( _100_ A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_voter.voted\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
