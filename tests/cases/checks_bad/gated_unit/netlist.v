// ------------------------------------------------------------------
// netlist.v    a unit gate with no regional gate above it
// ------------------------------------------------------------------

module toliman_fec (clk_core, clk_aon, clk_scan, scan_mode, scan_en, enable, data_in, data_out);
  input clk_core;
  input clk_aon;
  input clk_scan;
  input scan_mode;
  input scan_en;
  input enable;
  input data_in;
  output data_out;
  wire core_select;
  wire clk_core_root;
  wire clk_rx;
  wire clk_beat;
  wire clk_out;
  wire leaf;
  wire [10:0] q;

  INVx2_ASAP7_75t_R \u_core_clock_mux.u_select_inv  (.A(scan_mode), .Y(core_select));
  AO22x2_ASAP7_75t_R \u_core_clock_mux.u_mux  (.A1(clk_core), .A2(core_select), .B1(clk_scan), .B2(scan_mode), .Y(clk_core_root));
  ICGx2_ASAP7_75t_R \u_rx_gate.u_icg  (.CLK(clk_core_root), .ENA(enable), .SE(scan_en), .GCLK(clk_rx));
  ICGx2_ASAP7_75t_R \u_decoder.u_rx_input.u_beat_gate.u_icg  (.CLK(clk_rx), .ENA(q[0]), .SE(scan_en), .GCLK(clk_beat));
  BUFx4_ASAP7_75t_R \cts.rx_0  (.A(clk_beat), .Y(leaf));
  ICGx2_ASAP7_75t_R \u_tx_mux.u_out_gate.u_icg  (.CLK(clk_core_root), .ENA(q[1]), .SE(scan_en), .GCLK(clk_out));

  DFFHQNx1_ASAP7_75t_R \u_decoder.stage_0  (.CLK(clk_rx), .D(data_in), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.stage_1  (.CLK(clk_rx), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.u_rx_input.beat_0  (.CLK(leaf), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.u_rx_input.beat_1  (.CLK(leaf), .D(q[2]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.u_rx_input.beat_2  (.CLK(leaf), .D(q[3]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.u_rx_input.beat_3  (.CLK(leaf), .D(q[4]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.u_rx_input.beat_4  (.CLK(clk_beat), .D(q[5]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.u_rx_input.beat_5  (.CLK(clk_beat), .D(q[6]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.u_rx_input.beat_6  (.CLK(clk_beat), .D(q[7]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R \u_tx_mux.out_0  (.CLK(clk_out), .D(q[8]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R \u_pm.sync_0  (.CLK(clk_aon), .D(q[9]), .QN(q[10]));
  BUFx2_ASAP7_75t_R \u_out  (.A(q[10]), .Y(data_out));
endmodule
