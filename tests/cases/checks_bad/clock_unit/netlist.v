// ------------------------------------------------------------------
// netlist.v    unit gates, one with no regional gate above it
// ------------------------------------------------------------------

module toliman_fec (clk_core, clk_aon, clk_scan, scan_mode, scan_en, rst_core_n, data_in, data_out);
  input clk_core;
  input clk_aon;
  input clk_scan;
  input scan_mode;
  input scan_en;
  input rst_core_n;
  input data_in;
  output data_out;
  wire core_select;
  wire aon_select;
  wire clk_core_root;
  wire clk_aon_root;
  wire enable_q;
  wire enable_n;
  wire clk_rx;
  wire clk_replay;
  wire clk_tx;
  wire clk_beat;
  wire clk_queue_0;
  wire clk_queue_1;
  wire clk_data;
  wire aon_q0;
  wire aon_q1;
  wire aon_leaf;
  wire ungated_leaf;
  wire rx_leaf;
  wire replay_leaf;
  wire q_0;
  wire q_1;
  wire q_2;
  wire q_3;
  wire q_4;
  wire q_5;
  wire q_6;
  wire q_7;
  wire q_8;
  wire q_9;

  INVx2_ASAP7_75t_R \u_core_clock_mux.u_select_inv  (.A(scan_mode), .Y(core_select));
  AO22x2_ASAP7_75t_R \u_core_clock_mux.u_mux  (.A1(clk_core), .A2(core_select), .B1(clk_scan), .B2(scan_mode), .Y(clk_core_root));
  INVx2_ASAP7_75t_R \u_aon_clock_mux.u_select_inv  (.A(scan_mode), .Y(aon_select));
  AO22x2_ASAP7_75t_R \u_aon_clock_mux.u_mux  (.A1(clk_aon), .A2(aon_select), .B1(clk_scan), .B2(scan_mode), .Y(clk_aon_root));

  // regional gates
  ICGx2_ASAP7_75t_R \u_rx_gate.u_icg  (.CLK(clk_core_root), .ENA(enable_q), .SE(scan_en), .GCLK(clk_rx));
  ICGx2_ASAP7_75t_R \u_replay_gate.u_icg  (.CLK(clk_core_root), .ENA(enable_q), .SE(scan_en), .GCLK(clk_replay));
  ICGx2_ASAP7_75t_R \u_tx_gate.u_icg  (.CLK(clk_core_root), .ENA(enable_q), .SE(scan_en), .GCLK(clk_tx));

  // unit gates: the corrector's has lost the rx gate above it
  ICGx2_ASAP7_75t_R \u_decoder.u_rx_input.u_beat_gate.u_icg  (.CLK(rx_leaf), .ENA(q_0), .SE(scan_en), .GCLK(clk_beat));
  ICGx2_ASAP7_75t_R \u_tx_mux.g_queue[0].u_queue_gate.u_icg  (.CLK(clk_tx), .ENA(q_1), .SE(scan_en), .GCLK(clk_queue_0));
  ICGx2_ASAP7_75t_R \u_tx_mux.g_queue[1].u_queue_gate.u_icg  (.CLK(clk_tx), .ENA(q_2), .SE(scan_en), .GCLK(clk_queue_1));
  ICGx2_ASAP7_75t_R \u_decoder.u_corrector.u_data_gate.u_icg  (.CLK(clk_core_root), .ENA(q_3), .SE(scan_en), .GCLK(clk_data));

  BUFx4_ASAP7_75t_R \cts.rx_0  (.A(clk_rx), .Y(rx_leaf));
  BUFx4_ASAP7_75t_R \cts.replay_0  (.A(clk_replay), .Y(replay_leaf));
  BUFx4_ASAP7_75t_R \cts.core_0  (.A(clk_core_root), .Y(ungated_leaf));
  BUFx4_ASAP7_75t_R \cts.aon_0  (.A(clk_aon_root), .Y(aon_leaf));

  DFFHQNx1_ASAP7_75t_R \u_gate_ctrl.enable_q  (.CLK(ungated_leaf), .D(rst_core_n), .QN(enable_n));
  INVx2_ASAP7_75t_R \u_gate_ctrl.enable_inv  (.A(enable_n), .Y(enable_q));
  DFFHQNx1_ASAP7_75t_R \u_config.reg_0  (.CLK(ungated_leaf), .D(data_in), .QN(q_0));
  DFFHQNx1_ASAP7_75t_R \u_decoder.stage_1  (.CLK(rx_leaf), .D(q_0), .QN(q_1));
  DFFHQNx1_ASAP7_75t_R \u_decoder.u_rx_input.beat_2  (.CLK(clk_beat), .D(q_1), .QN(q_2));
  DFFHQNx1_ASAP7_75t_R \u_decoder.u_corrector.data_3  (.CLK(clk_data), .D(q_2), .QN(q_3));
  DFFHQNx1_ASAP7_75t_R \u_store.stage_4  (.CLK(replay_leaf), .D(q_3), .QN(q_4));
  DFFHQNx1_ASAP7_75t_R \u_tx_mux.queue_5  (.CLK(clk_queue_0), .D(q_4), .QN(q_5));
  DFFHQNx1_ASAP7_75t_R \u_tx_mux.queue_6  (.CLK(clk_queue_1), .D(q_5), .QN(q_6));
  DFFHQNx1_ASAP7_75t_R \u_tx_mux.out_7  (.CLK(clk_tx), .D(q_6), .QN(q_7));
  DFFHQNx1_ASAP7_75t_R \u_pm.sync_0  (.CLK(aon_leaf), .D(q_7), .QN(aon_q0));
  DFFHQNx1_ASAP7_75t_R \u_pm.sync_1  (.CLK(aon_leaf), .D(aon_q0), .QN(aon_q1));
  BUFx2_ASAP7_75t_R \u_out  (.A(aon_q1), .Y(data_out));
endmodule
