VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zincite_itp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 151038 224640 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2717 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2717 BY 1 STEP 54 0 ;
ROW ROW_813 asap7sc7p5t 2160 222210 FS DO 2717 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - core_clk_buffer BUFx4_ASAP7_75t_L + PLACED ( 70000 2160 ) N ;
    - u_clock_reset.u_group_mux0.u_mux AO22x2_ASAP7_75t_L + PLACED ( 72000 2160 ) N ;
    - u_clock_reset.u_group_mux3.u_mux AO22x2_ASAP7_75t_L + PLACED ( 74000 2160 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_L + PLACED ( 76000 2160 ) N ;
    - u_walker_pool.first_q SDFHx1_ASAP7_75t_R + PLACED ( 80000 2160 ) N ;
    - u_scanner.second_q SDFHx1_ASAP7_75t_R + PLACED ( 84000 2160 ) N ;
    - u_scanner.third_q SDFHx1_ASAP7_75t_R + PLACED ( 88000 2160 ) N ;
    - u_scanner.fourth_q SDFHx1_ASAP7_75t_R + PLACED ( 92000 2160 ) N ;
    - u_regs.u_cfg_req_sync.meta$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 96000 2160 ) N ;
    - u_scanner.spare_q SDFHx1_ASAP7_75t_R + PLACED ( 100000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 71000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 98000 42 ) N ;
END PINS
NETS 14 ;
    - core_clk ( PIN core_clk ) ( core_clk_buffer A ) ;
    - core_clk_root ( core_clk_buffer Y ) ( u_clock_reset.u_group_mux0.u_mux A1 ) ( u_clock_reset.u_group_mux3.u_mux A1 ) ( scan_lockup_1 CLK ) ;
    - clk_g0 ( u_clock_reset.u_group_mux0.u_mux Y ) ( u_walker_pool.first_q CLK ) ;
    - clk_g3 ( u_clock_reset.u_group_mux3.u_mux Y ) ( u_scanner.second_q CLK ) ( u_scanner.third_q CLK ) ( u_scanner.fourth_q CLK )
      ( u_regs.u_cfg_req_sync.meta$_SDFF_PP0_ CLK ) ( u_scanner.spare_q CLK ) ;
    - scan_en ( PIN scan_en ) ( u_walker_pool.first_q SE ) ( u_scanner.second_q SE ) ( u_scanner.third_q SE ) ( u_scanner.fourth_q SE )
      ( u_regs.u_cfg_req_sync.meta$_SDFF_PP0_ SE ) ( u_scanner.spare_q SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_walker_pool.first_q SI ) ;
    - first_qn ( u_walker_pool.first_q QN ) ( u_scanner.second_q SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scanner.second_q QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_lockup_1 D ) ;
    - lockup_q ( scan_lockup_1 Q ) ( u_scanner.third_q SI ) ( u_scanner.spare_q D ) ;
    - third_qn ( u_scanner.third_q QN ) ( u_scanner.fourth_q SI ) ;
    - fourth_qn ( u_scanner.fourth_q QN ) ( u_regs.u_cfg_req_sync.meta$_SDFF_PP0_ SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_regs.u_cfg_req_sync.meta$_SDFF_PP0_ QN ) ;
    - spare_qn ( u_scanner.spare_q QN ) ;
END NETS
END DESIGN
