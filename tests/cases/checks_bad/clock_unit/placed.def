VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toliman_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 25000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 660 BY 1 STEP 54 0 ;
TRACKS X 116 DO 499 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 311 STEP 80 LAYER Pad ;
TRACKS X 116 DO 499 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 311 STEP 80 LAYER M9 ;
TRACKS X 116 DO 499 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 311 STEP 80 LAYER M8 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 391 STEP 64 LAYER M7 ;
TRACKS X 60 DO 832 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 391 STEP 64 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 521 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1110 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 521 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 694 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 93 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 93 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 93 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 92 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 92 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 92 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 92 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 694 STEP 36 LAYER M1 ;
COMPONENTS 28 ;
    - cts.aon_0 BUFx4_ASAP7_75t_R + PLACED ( 22464 12960 ) N ;
    - cts.core_0 BUFx4_ASAP7_75t_R + PLACED ( 17064 12690 ) FS ;
    - cts.replay_0 BUFx4_ASAP7_75t_R + PLACED ( 19494 12690 ) FS ;
    - cts.rx_0 BUFx4_ASAP7_75t_R + PLACED ( 17874 12420 ) N ;
    - u_aon_clock_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 21492 13230 ) FS ;
    - u_aon_clock_mux.u_select_inv INVx2_ASAP7_75t_R + PLACED ( 21546 13500 ) N ;
    - u_config.reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 16956 12150 ) FS ;
    - u_core_clock_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 21222 12960 ) N ;
    - u_core_clock_mux.u_select_inv INVx2_ASAP7_75t_R + PLACED ( 21276 13230 ) FS ;
    - u_decoder.stage_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 18198 12150 ) FS ;
    - u_decoder.u_corrector.data_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 20466 12150 ) FS ;
    - u_decoder.u_corrector.u_data_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 19818 12420 ) N ;
    - u_decoder.u_rx_input.beat_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 19278 12150 ) FS ;
    - u_decoder.u_rx_input.u_beat_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 18144 11880 ) N ;
    - u_gate_ctrl.enable_inv INVx2_ASAP7_75t_R + PLACED ( 17820 12690 ) FS ;
    - u_gate_ctrl.enable_q DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 12420 ) N ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 24192 12690 ) FS ;
    - u_pm.sync_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 22788 12690 ) FS ;
    - u_pm.sync_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 23220 12420 ) N ;
    - u_replay_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 18252 12420 ) N ;
    - u_rx_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 17766 12960 ) N ;
    - u_store.stage_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 12690 ) FS ;
    - u_tx_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 18360 12690 ) FS ;
    - u_tx_mux.g_queue\[0\].u_queue_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 19548 11880 ) N ;
    - u_tx_mux.g_queue\[1\].u_queue_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 20574 11880 ) N ;
    - u_tx_mux.out_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 22140 12420 ) N ;
    - u_tx_mux.queue_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 20844 12420 ) N ;
    - u_tx_mux.queue_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 12150 ) FS ;
END COMPONENTS
PINS 8 ;
    - clk_aon + NET clk_aon + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20652 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20172 42 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20364 42 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20076 42 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20460 42 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20556 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19980 42 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20268 42 ) N ;
END PINS
NETS 35 ;
    - aon_leaf ( u_pm.sync_1 CLK ) ( u_pm.sync_0 CLK ) ( cts.aon_0 Y ) + USE SIGNAL ;
    - aon_q0 ( u_pm.sync_1 D ) ( u_pm.sync_0 QN ) + USE SIGNAL ;
    - aon_q1 ( u_pm.sync_1 QN ) ( u_out A ) + USE SIGNAL ;
    - aon_select ( u_aon_clock_mux.u_select_inv Y ) ( u_aon_clock_mux.u_mux A2 ) + USE SIGNAL ;
    - clk_aon ( PIN clk_aon ) ( u_aon_clock_mux.u_mux A1 ) + USE SIGNAL ;
    - clk_aon_root ( u_aon_clock_mux.u_mux Y ) ( cts.aon_0 A ) + USE SIGNAL ;
    - clk_beat ( u_decoder.u_rx_input.u_beat_gate.u_icg GCLK ) ( u_decoder.u_rx_input.beat_2 CLK ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_core_clock_mux.u_mux A1 ) + USE SIGNAL ;
    - clk_core_root ( u_tx_gate.u_icg CLK ) ( u_rx_gate.u_icg CLK ) ( u_replay_gate.u_icg CLK ) ( u_decoder.u_corrector.u_data_gate.u_icg CLK ) ( u_core_clock_mux.u_mux Y ) ( cts.core_0 A ) + USE SIGNAL ;
    - clk_data ( u_decoder.u_corrector.u_data_gate.u_icg GCLK ) ( u_decoder.u_corrector.data_3 CLK ) + USE SIGNAL ;
    - clk_queue_0 ( u_tx_mux.queue_5 CLK ) ( u_tx_mux.g_queue\[0\].u_queue_gate.u_icg GCLK ) + USE SIGNAL ;
    - clk_queue_1 ( u_tx_mux.queue_6 CLK ) ( u_tx_mux.g_queue\[1\].u_queue_gate.u_icg GCLK ) + USE SIGNAL ;
    - clk_replay ( u_replay_gate.u_icg GCLK ) ( cts.replay_0 A ) + USE SIGNAL ;
    - clk_rx ( u_rx_gate.u_icg GCLK ) ( cts.rx_0 A ) + USE SIGNAL ;
    - clk_scan ( PIN clk_scan ) ( u_core_clock_mux.u_mux B1 ) ( u_aon_clock_mux.u_mux B1 ) + USE SIGNAL ;
    - clk_tx ( u_tx_mux.out_7 CLK ) ( u_tx_mux.g_queue\[1\].u_queue_gate.u_icg CLK ) ( u_tx_mux.g_queue\[0\].u_queue_gate.u_icg CLK ) ( u_tx_gate.u_icg GCLK ) + USE SIGNAL ;
    - core_select ( u_core_clock_mux.u_select_inv Y ) ( u_core_clock_mux.u_mux A2 ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_config.reg_0 D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_out Y ) + USE SIGNAL ;
    - enable_n ( u_gate_ctrl.enable_q QN ) ( u_gate_ctrl.enable_inv A ) + USE SIGNAL ;
    - enable_q ( u_tx_gate.u_icg ENA ) ( u_rx_gate.u_icg ENA ) ( u_replay_gate.u_icg ENA ) ( u_gate_ctrl.enable_inv Y ) + USE SIGNAL ;
    - q_0 ( u_decoder.u_rx_input.u_beat_gate.u_icg ENA ) ( u_decoder.stage_1 D ) ( u_config.reg_0 QN ) + USE SIGNAL ;
    - q_1 ( u_tx_mux.g_queue\[0\].u_queue_gate.u_icg ENA ) ( u_decoder.u_rx_input.beat_2 D ) ( u_decoder.stage_1 QN ) + USE SIGNAL ;
    - q_2 ( u_tx_mux.g_queue\[1\].u_queue_gate.u_icg ENA ) ( u_decoder.u_rx_input.beat_2 QN ) ( u_decoder.u_corrector.data_3 D ) + USE SIGNAL ;
    - q_3 ( u_store.stage_4 D ) ( u_decoder.u_corrector.u_data_gate.u_icg ENA ) ( u_decoder.u_corrector.data_3 QN ) + USE SIGNAL ;
    - q_4 ( u_tx_mux.queue_5 D ) ( u_store.stage_4 QN ) + USE SIGNAL ;
    - q_5 ( u_tx_mux.queue_6 D ) ( u_tx_mux.queue_5 QN ) + USE SIGNAL ;
    - q_6 ( u_tx_mux.queue_6 QN ) ( u_tx_mux.out_7 D ) + USE SIGNAL ;
    - q_7 ( u_tx_mux.out_7 QN ) ( u_pm.sync_0 D ) + USE SIGNAL ;
    - replay_leaf ( u_store.stage_4 CLK ) ( cts.replay_0 Y ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( u_gate_ctrl.enable_q D ) + USE SIGNAL ;
    - rx_leaf ( u_decoder.u_rx_input.u_beat_gate.u_icg CLK ) ( u_decoder.stage_1 CLK ) ( cts.rx_0 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_tx_mux.g_queue\[1\].u_queue_gate.u_icg SE ) ( u_tx_mux.g_queue\[0\].u_queue_gate.u_icg SE ) ( u_tx_gate.u_icg SE ) ( u_rx_gate.u_icg SE ) ( u_replay_gate.u_icg SE ) ( u_decoder.u_rx_input.u_beat_gate.u_icg SE )
      ( u_decoder.u_corrector.u_data_gate.u_icg SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_core_clock_mux.u_select_inv A ) ( u_core_clock_mux.u_mux B2 ) ( u_aon_clock_mux.u_select_inv A ) ( u_aon_clock_mux.u_mux B2 ) + USE SIGNAL ;
    - ungated_leaf ( u_gate_ctrl.enable_q CLK ) ( u_config.reg_0 CLK ) ( cts.core_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
