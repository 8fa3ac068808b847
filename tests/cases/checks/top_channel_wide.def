# ----------------------------------------------------------------------------
# top_channel_wide.def  Small top with 13 um channels between the lanes
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smj_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 9720 ) ;
ROW ROW_0 asap7sc7p5t 1620 3240 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 9720 3240 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1620 3510 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 9720 3510 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1620 3780 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 9720 3780 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1620 4050 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 9720 4050 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1620 4320 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 9720 4320 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1620 4590 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 9720 4590 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1620 4860 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 9720 4860 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1620 5130 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 9720 5130 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1620 5400 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 9720 5400 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1620 5670 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 9720 5670 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1620 5940 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 9720 5940 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1620 6210 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 9720 6210 FS DO 30 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lane0 smj_lane + FIXED ( 1620 7020 ) N ;
    - u_lane1 smj_lane + FIXED ( 19020 7020 ) FN ;
    - u_lane2 smj_lane + FIXED ( 1620 540 ) FS ;
    - u_lane3 smj_lane + FIXED ( 19020 540 ) S ;
    - u_sched.u_bitmap0.u_mem test_memory + FIXED ( 3780 4320 ) FN ;
    - u_sched.u_bitmap1.u_mem test_memory + FIXED ( 7020 4320 ) N ;
    - u_passthru.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 1620 3240 ) N ;
    - u_passthru.scan_buf BUFx2_ASAP7_75t_R + PLACED ( 1620 3510 ) FS ;
END COMPONENTS
PINS 15 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4860 ) ( 800 4860 )
        + FIXED ( 5080 4860 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -4860 ) ( 800 4860 )
        + FIXED ( 7080 4860 ) N ;
    - rw_valid + NET rw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4080 9678 ) N ;
    - rr_req_valid + NET rr_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8080 9678 ) N ;
    - tin_valid + NET tin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3080 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4080 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4280 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4480 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4680 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4880 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5080 42 ) N ;
    - pair_valid + NET pair_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8080 42 ) N ;
    - csr_ack + NET csr_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9080 42 ) N ;
    - pw_valid + NET pw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - pe_valid + NET pass_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 12918 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 3000 ) ( 12960 3000 )
      NEW M9 1600 + SHAPE STRIPE ( 5080 0 ) ( 5080 9720 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 6000 ) ( 12960 6000 )
      NEW M9 1600 + SHAPE STRIPE ( 7080 0 ) ( 7080 9720 ) ;
END SPECIALNETS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( u_lane0 core_clk ) ( u_lane1 core_clk ) ( u_lane2 core_clk ) ( u_lane3 core_clk ) ( u_passthru.valid_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lane0 scan_en ) ( u_lane1 scan_en ) ( u_lane2 scan_en ) ( u_lane3 scan_en ) ( u_passthru.valid_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0 scan_in[0] ) + USE SIGNAL ;
    - lane0_scan0 ( u_lane0 scan_out[0] ) ( u_lane0 scan_in[1] ) + USE SIGNAL ;
    - lane0_scan1 ( u_lane0 scan_out[1] ) ( u_lane1 scan_in[0] ) + USE SIGNAL ;
    - lane1_scan0 ( u_lane1 scan_out[0] ) ( u_lane1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[0] ( u_lane1 scan_out[1] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane2 scan_in[0] ) + USE SIGNAL ;
    - lane2_scan0 ( u_lane2 scan_out[0] ) ( u_lane2 scan_in[1] ) + USE SIGNAL ;
    - lane2_scan1 ( u_lane2 scan_out[1] ) ( u_lane3 scan_in[0] ) + USE SIGNAL ;
    - lane3_scan0 ( u_lane3 scan_out[0] ) ( u_lane3 scan_in[1] ) + USE SIGNAL ;
    - lane3_scan1 ( u_lane3 scan_out[1] ) ( u_passthru.valid_q SI ) + USE SIGNAL ;
    - pw_valid ( PIN pw_valid ) ( u_passthru.valid_q D ) + USE SIGNAL ;
    - pass_q ( u_passthru.valid_q QN ) ( u_passthru.scan_buf A ) ( PIN pe_valid ) + USE SIGNAL ;
    - scan_out[1] ( u_passthru.scan_buf Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - tin_valid ( PIN tin_valid ) ( u_lane0 in_valid ) + USE SIGNAL ;
END NETS
END DESIGN
