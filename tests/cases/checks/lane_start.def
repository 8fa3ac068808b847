# ----------------------------------------------------------------------------
# lane_start.def  Small lane floorplan at 53.8% starting utilization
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
ROW ROW_6 asap7sc7p5t 540 2160 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 220 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_store.u_bank0.u_mem test_memory ;
    - u_store.u_bank1.u_mem test_memory ;
    - u_gate0 ICGx8DC_ASAP7_75t_R ;
    - u_gate1 ICGx8DC_ASAP7_75t_R ;
    - u_gate2 ICGx8DC_ASAP7_75t_R ;
    - u_gate3 ICGx8DC_ASAP7_75t_R ;
    - u_gate4 ICGx8DC_ASAP7_75t_R ;
    - u_gate5 ICGx8DC_ASAP7_75t_R ;
    - u_gate6 ICGx8DC_ASAP7_75t_R ;
    - u_gate7 ICGx8DC_ASAP7_75t_R ;
    - u_gate8 ICGx8DC_ASAP7_75t_R ;
    - u_gate9 ICGx8DC_ASAP7_75t_R ;
    - u_gate10 ICGx8DC_ASAP7_75t_R ;
    - u_gate11 ICGx8DC_ASAP7_75t_R ;
    - u_gate12 ICGx8DC_ASAP7_75t_R ;
    - u_gate13 ICGx8DC_ASAP7_75t_R ;
    - u_gate14 ICGx8DC_ASAP7_75t_R ;
    - u_gate15 ICGx8DC_ASAP7_75t_R ;
    - u_gate16 ICGx8DC_ASAP7_75t_R ;
    - u_gate17 ICGx8DC_ASAP7_75t_R ;
    - u_gate18 ICGx8DC_ASAP7_75t_R ;
    - u_gate19 ICGx8DC_ASAP7_75t_R ;
    - u_gate20 ICGx8DC_ASAP7_75t_R ;
    - u_gate21 ICGx8DC_ASAP7_75t_R ;
    - u_gate22 ICGx8DC_ASAP7_75t_R ;
    - u_gate23 ICGx8DC_ASAP7_75t_R ;
    - u_gate24 ICGx8DC_ASAP7_75t_R ;
    - u_gate25 ICGx8DC_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
