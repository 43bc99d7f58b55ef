# =============================================================================
# slice_bad.def : slice with floorplan faults, from make_slice_bad.py
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plj_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 608160 820260 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1247 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1247 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1247 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 808920 FS DO 1247 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 812700 N DO 1247 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_delta_buffer.g_sram\[0\].u_high.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 18900 ) W ;
    - u_delta_buffer.g_sram\[0\].u_low.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 183580 18900 ) W ;
    - u_delta_buffer.g_sram\[1\].u_high.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 305360 18900 ) W ;
    - u_delta_buffer.g_sram\[1\].u_low.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 484580 18900 ) E ;
    - u_ingress.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 3780 ) N ;
    - u_ingress.count\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 140160 3780 ) N ;
    - u_open_table.valid\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 180000 3780 ) N ;
    - u_commit.state\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 220320 3780 ) N ;
    - u_core_reset.stage_one$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 260160 3780 ) N ;
END COMPONENTS
PINS 16 ;
    - raid_in_valid + NET raid_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 100320 819760 ) N ;
    - slice_id[0] + NET slice_id[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 200160 819760 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 810000 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 607660 810000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 280320 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 290400 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 300000 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 330240 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 304800 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 335040 500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 309600 500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 339840 500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 314400 500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 344640 500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -1000 ) ( 2000 1000 )
        + FIXED ( 50000 819260 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -1000 ) ( 2000 1000 )
        + FIXED ( 80000 819260 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 302360 18900 ) ( 305360 803380 ) ;
END BLOCKAGES
NETS 11 ;
    - clk ( PIN clk ) ( u_ingress.count\[0\]$_DFF_PN0_ CLK ) ( u_ingress.count\[1\]$_DFF_PN0_ CLK ) ( u_open_table.valid\[0\]$_DFF_PN0_ CLK ) ( u_commit.state\[0\]$_DFF_PN0_ CLK ) ( u_core_reset.stage_one$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ingress.count\[0\]$_DFF_PN0_ SCE ) ( u_ingress.count\[1\]$_DFF_PN0_ SCE ) ( u_open_table.valid\[0\]$_DFF_PN0_ SCE ) ( u_commit.state\[0\]$_DFF_PN0_ SCE ) ( u_core_reset.stage_one$_DFF_PN0_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.count\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_ingress.count\[0\]$_DFF_PN0_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ingress.count\[1\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_ingress.count\[1\]$_DFF_PN0_ Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_open_table.valid\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_open_table.valid\[0\]$_DFF_PN0_ Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_commit.state\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_commit.state\[0\]$_DFF_PN0__q ( u_commit.state\[0\]$_DFF_PN0_ Q ) ( u_core_reset.stage_one$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( u_core_reset.stage_one$_DFF_PN0_ Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
