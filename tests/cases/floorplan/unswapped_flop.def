# Excerpt of the placed DEF with one register still a DFFHQN
# expect: scan flops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 429030 71550 ) ;
ROW ROW_256_1 asap7sc7p5t 1080 70200 N DO 379 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 1080 1080 N DO 379 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 33966 1080 N DO 758 BY 1 STEP 54 0 ;
ROW ROW_0_3 asap7sc7p5t 87318 1080 N DO 91 BY 1 STEP 54 0 ;
ROW ROW_0_5 asap7sc7p5t 117018 1080 N DO 834 BY 1 STEP 54 0 ;
ROW ROW_0_6 asap7sc7p5t 182844 1080 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_0_7 asap7sc7p5t 213516 1080 N DO 1026 BY 1 STEP 54 0 ;
ROW ROW_0_8 asap7sc7p5t 289710 1080 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_0_11 asap7sc7p5t 336798 1080 N DO 91 BY 1 STEP 54 0 ;
ROW ROW_0_12 asap7sc7p5t 354132 1080 N DO 758 BY 1 STEP 54 0 ;
ROW ROW_0_13 asap7sc7p5t 407484 1080 N DO 379 BY 1 STEP 54 0 ;
ROW ROW_256_2 asap7sc7p5t 33966 70200 N DO 758 BY 1 STEP 54 0 ;
ROW ROW_256_3 asap7sc7p5t 87318 70200 N DO 91 BY 1 STEP 54 0 ;
ROW ROW_256_6 asap7sc7p5t 137754 70200 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_256_7 asap7sc7p5t 160110 70200 N DO 1026 BY 1 STEP 54 0 ;
ROW ROW_256_8 asap7sc7p5t 236250 70200 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_256_9 asap7sc7p5t 266976 70200 N DO 834 BY 1 STEP 54 0 ;
ROW ROW_256_11 asap7sc7p5t 336798 70200 N DO 91 BY 1 STEP 54 0 ;
ROW ROW_256_12 asap7sc7p5t 354132 70200 N DO 758 BY 1 STEP 54 0 ;
ROW ROW_256_13 asap7sc7p5t 407484 70200 N DO 379 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - u_bank0.u_context_store.u_macro fakeram_256x64 + FIXED ( 118995 28464 ) FN + HALO 2000 2000 2000 2000 ;
    - u_bank0.u_counter_store.u_macro fakeregfile_64x64 + FIXED ( 149715 42432 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank0.u_record_store_even.u_macro fakeram_256x64 + FIXED ( 217515 28464 ) FN + HALO 2000 2000 2000 2000 ;
    - u_bank0.u_record_store_odd.u_macro fakeram_256x64 + FIXED ( 248235 28464 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank1.u_context_store.u_macro fakeram_256x64 + FIXED ( 270955 1080 ) S + HALO 2000 2000 2000 2000 ;
    - u_bank1.u_counter_store.u_macro fakeregfile_64x64 + FIXED ( 301675 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - u_bank1.u_record_store_even.u_macro fakeram_256x64 + FIXED ( 164075 1080 ) S + HALO 2000 2000 2000 2000 ;
    - u_bank1.u_record_store_odd.u_macro fakeram_256x64 + FIXED ( 194795 1080 ) FS + HALO 2000 2000 2000 2000 ;
    - u_station_0.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 23579 42432 ) FN + HALO 2000 2000 2000 2000 ;
    - u_station_1.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 76938 42432 ) FN + HALO 2000 2000 2000 2000 ;
    - u_station_10.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 94275 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - u_station_11.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 106635 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - u_station_12.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 314035 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - u_station_13.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 326395 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - u_station_14.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 343732 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - u_station_15.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 397091 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - u_station_2.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 94275 42432 ) FN + HALO 2000 2000 2000 2000 ;
    - u_station_3.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 106635 42432 ) FN + HALO 2000 2000 2000 2000 ;
    - u_station_4.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 314035 42432 ) FN + HALO 2000 2000 2000 2000 ;
    - u_station_5.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 326395 42432 ) FN + HALO 2000 2000 2000 2000 ;
    - u_station_6.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 343732 42432 ) FN + HALO 2000 2000 2000 2000 ;
    - u_station_7.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 397091 42432 ) FN + HALO 2000 2000 2000 2000 ;
    - u_station_8.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 23579 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - u_station_9.u_eject_queue.u_macro fakeregfile_64x64 + FIXED ( 76938 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - core_ready$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 236358 54540 ) N ;
    - u_axi.axi_arready$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1350 34560 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER M6 ( -34 -16 ) ( 35 16 )
      + PLACED ( 34 36752 ) N ;
    - sub_ready + NET sub_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 42 43884 ) N ;
    - u0_task_valid + NET u0_task_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER M7 ( -16 -34 ) ( 16 35 )
      + PLACED ( 34576 71515 ) N ;
    - u8_task_valid + NET u8_task_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER M7 ( -16 -34 ) ( 16 35 )
      + PLACED ( 18064 34 ) N ;
END PINS
END DESIGN
