# ----------------------------------------------------------------------------
# lane_chain_two_domains.def  Small lane with chain 0 on core_clk and reg_clk
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smj_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4320 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_store.u_bank0.u_mem test_memory + FIXED ( 7560 2700 ) FN ;
    - u_store.u_bank1.u_mem test_memory + FIXED ( 10260 2700 ) N ;
    - u_in.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_join.result_q SDFHx1_ASAP7_75t_R + PLACED ( 1944 540 ) N ;
    - u_ctrl.clear_q SDFHx1_ASAP7_75t_R + PLACED ( 3348 540 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - u_chain_buf0 BUFx2_ASAP7_75t_R + PLACED ( 1566 810 ) FS ;
    - u_chain_buf1 BUFx2_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
END COMPONENTS
PINS 17 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5940 -144 ) ( 5940 144 )
        + FIXED ( 6480 3600 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -5940 -144 ) ( 5940 144 )
        + FIXED ( 6480 3000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 42 ) N ;
    - cfg_clear + NET cfg_clear + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1500 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5100 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5200 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5400 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5600 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5800 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6200 42 ) N ;
    - scan_out[1] + NET clear_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6400 42 ) N ;
    - res_valid + NET result_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 42 ) N ;
    - preq_valid + NET clear_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9500 42 ) N ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( u_gate.u_icg CLK ) ( u_ctrl.clear_q CLK ) + USE SIGNAL ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_in.valid_q CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( u_join.result_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate.u_icg SE ) ( u_in.valid_q SE ) ( u_join.result_q SE ) ( u_ctrl.clear_q SE ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_in.valid_q D ) ( u_gate.u_icg ENA ) + USE SIGNAL ;
    - cfg_clear ( PIN cfg_clear ) ( u_ctrl.clear_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_in.valid_q SI ) + USE SIGNAL ;
    - valid_q ( u_in.valid_q QN ) ( u_join.result_q D ) ( u_chain_buf0 A ) + USE SIGNAL ;
    - valid_scan ( u_chain_buf0 Y ) ( u_join.result_q SI ) + USE SIGNAL ;
    - result_q ( u_join.result_q QN ) ( u_chain_buf1 A ) ( PIN res_valid ) + USE SIGNAL ;
    - scan_out[0] ( u_chain_buf1 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ctrl.clear_q SI ) + USE SIGNAL ;
    - clear_q ( u_ctrl.clear_q QN ) ( PIN scan_out[1] ) ( PIN preq_valid ) + USE SIGNAL ;
END NETS
END DESIGN
