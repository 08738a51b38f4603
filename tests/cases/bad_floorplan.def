VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zincite_itp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 151038 224640 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2717 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2717 BY 1 STEP 54 0 ;
ROW ROW_813 asap7sc7p5t 2160 222210 FS DO 2717 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_ptlb.u_data0.u_macro fakeram_256x64 + FIXED ( 16200 27000 ) FN ;
    - u_ptlb.u_data1.u_macro fakeram_256x64 + FIXED ( 50922 27000 ) N ;
    - u_ptlb.u_tag0.u_macro fakeram_256x64 + FIXED ( 16200 69120 ) FN ;
    - u_ptlb.u_tag1.u_macro fakeram_256x64 + FIXED ( 50922 69120 ) W ;
    - u_walk_cache.g_way\[0\].u_tag.u_macro fakeram7_128x64 + FIXED ( 57186 200880 ) N ;
    - u_walk_cache.g_way\[0\].u_ptr.u_macro fakeram7_128x64 + FIXED ( 79920 200880 ) N ;
    - u_walk_cache.g_way\[1\].u_tag.u_macro fakeram7_128x64 + FIXED ( 57186 179280 ) FN ;
    - u_walk_cache.g_way\[1\].u_ptr.u_macro fakeram7_128x64 + FIXED ( 79920 179280 ) N ;
    - u_walk_cache.g_way\[2\].u_tag.u_macro fakeram7_128x64 + FIXED ( 57186 157680 ) FN ;
    - u_walk_cache.g_way\[2\].u_ptr.u_macro fakeram7_128x64 + FIXED ( 79920 157680 ) N ;
    - u_walk_cache.g_way\[3\].u_tag.u_macro fakeram7_128x64 + FIXED ( 57186 136080 ) FN ;
    - u_walk_cache.g_way\[3\].u_ptr.u_macro fakeram7_128x64 + FIXED ( 79920 136080 ) N ;
    - u_scanner.page_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 120000 2160 ) N ;
    - u_scanner.epoch_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 120000 2430 ) FS ;
    - u_ptlb.compare_and AND2x2_ASAP7_75t_R + PLACED ( 33480 27000 ) N ;
END COMPONENTS
PINS 4 ;
    - ftq_valid + NET ftq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 112000 ) N ;
    - itlb_req_valid + NET itlb_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + PLACED ( 150996 100000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 42 ) N ;
END PINS
NETS 2 ;
    - scan_en ( PIN scan_en ) ( u_scanner.page_q_reg D ) ;
    - ftq_valid ( PIN ftq_valid ) ( u_ptlb.compare_and A ) + ROUTED M4 ( 42 112000 ) ( 33500 * ) NEW M8 ( 33500 112000 ) ( 33500 27100 ) ;
END NETS
END DESIGN
