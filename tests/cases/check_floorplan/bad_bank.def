VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 141102 111240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2593 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 2593 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 2593 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 110430 FS DO 2593 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_word0.u_macro fakeram_256x128 + FIXED ( 540 26688 ) FN ;
    - u_word1.u_macro fakeram_256x128 + FIXED ( 53831 26688 ) FN ;
    - u_word2.u_macro fakeram_256x128 + FIXED ( 70551 20000 ) FN ;
    - u_word3.u_macro fakeram_256x128 + FIXED ( 123842 26688 ) N ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 4000 540 ) N ;
    - chain_c SDFHx1_ASAP7_75t_R + PLACED ( 6000 540 ) N ;
    - chain_d SDFHx1_ASAP7_75t_R + PLACED ( 53000 30000 ) N ;
    - chain_e SDFHx1_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 1000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 1200 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 1400 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 1600 111240 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 70000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 140562 540 )
      NEW M7 544 + SHAPE STRIPE ( 5000 540 ) ( 5000 110700 ) ;
END SPECIALNETS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) ;
    - a_q ( chain_a QN ) ( chain_b SI ) ;
    - b_q ( chain_b QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_c SI ) ;
    - c_q ( chain_c QN ) ( chain_d SI ) ;
    - core_clk ( PIN core_clk ) ( chain_a CLK ) ( chain_b CLK ) ( chain_c CLK ) ( chain_d CLK ) ( chain_e CLK ) ;
END NETS
END DESIGN
