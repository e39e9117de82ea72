# ------------------------------------------------------------------
# placed.def    broken placement for the floorplan check
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toliman_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 264222 168480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4813 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4813 BY 1 STEP 54 0 ;
ROW ROW_437_0 asap7sc7p5t 20880 120150 FS DO 269 BY 1 STEP 54 0 ;
ROW ROW_437_1 asap7sc7p5t 72860 120150 FS DO 269 BY 1 STEP 54 0 ;
ROW ROW_437_2 asap7sc7p5t 124840 120150 FS DO 269 BY 1 STEP 54 0 ;
ROW ROW_437_3 asap7sc7p5t 178820 120150 FS DO 95 BY 1 STEP 54 0 ;
ROW ROW_437_4 asap7sc7p5t 228800 120150 FS DO 269 BY 1 STEP 54 0 ;
ROW ROW_607_0 asap7sc7p5t 20880 166050 N DO 269 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_store/g_slice\[0\].u_bank0/u_sram fakeram_256x128 + FIXED ( 2160 82320 ) FN ;
    - u_store/g_slice\[0\].u_bank1/u_sram fakeram_256x128 + FIXED ( 37420 82320 ) N ;
    - u_store/g_slice\[1\].u_bank0/u_sram fakeram_256x128 + FIXED ( 54140 82320 ) N ;
    - u_store/g_slice\[1\].u_bank1/u_sram fakeram_256x128 + FIXED ( 89400 82320 ) N ;
    - u_store/g_slice\[2\].u_bank0/u_sram fakeram_256x128 + FIXED ( 106120 82320 ) FN ;
    - u_store/g_slice\[2\].u_bank1/u_sram fakeram_256x128 + FIXED ( 141380 82320 ) N ;
    - u_store/g_slice\[3\].u_bank0/u_sram fakeram_256x128 + FIXED ( 158100 82320 ) FN ;
    - u_store/g_slice\[3\].u_bank1/u_sram fakeram_256x128 + FIXED ( 186000 82320 ) N ;
    - u_store/g_slice\[4\].u_bank0/u_sram fakeram_256x128 + FIXED ( 210080 82320 ) FN ;
    - u_store/g_slice\[4\].u_bank1/u_sram fakeram_256x128 + FIXED ( 245342 82320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 50000 2160 ) N ;
    - u_decoder/in_data_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 51000 2160 ) N ;
    - u_decoder/in_data_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 53000 2160 ) N ;
    - u_core_reset_sync/stage1 SDFHx1_ASAP7_75t_R + PLACED ( 55000 2160 ) N ;
    - u_pm/u_wake_sync/stage1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 2430 ) FS ;
    - u_pm/u_wake_sync/stage2 SDFHx1_ASAP7_75t_R + PLACED ( 200000 2430 ) FS ;
    - u_tx_mux/out_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 21000 119000 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 57000 2160 ) N ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_R + PLACED ( 6000 2430 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 132108 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 41000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 42000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 43000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 44000 ) N ;
    - tl_rx_data[600] + NET tl_rx_data[600] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 28000 168480 ) N ;
    - pcs_rx_data[0] + NET pcs_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 0 ) ( 20 80 )
        + PLACED ( 30000 0 ) N ;
    - pcs_rx_early + NET pcs_rx_early + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 262062 2160 ) ;
    - VSS + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 262062 2430 ) ;
END SPECIALNETS
NETS 11 ;
    - scan_en ( PIN scan_en ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_decoder/in_data_q\[0\] SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pm/u_wake_sync/stage2 SI ) + USE SIGNAL ;
    - q0 ( u_decoder/in_data_q\[0\] QN ) ( u_decoder/in_data_q\[1\] SI ) + USE SIGNAL ;
    - q1 ( u_decoder/in_data_q\[1\] QN ) ( u_core_reset_sync/stage1 SI ) + USE SIGNAL ;
    - q2 ( u_core_reset_sync/stage1 QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - q3 ( u_pm/u_wake_sync/stage2 QN ) ( u_tx_mux/out_q\[0\] SI ) + USE SIGNAL ;
    - q4 ( u_tx_mux/out_q\[0\] QN ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_gate_1 Y ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
