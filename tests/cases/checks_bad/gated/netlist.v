// ------------------------------------------------------------------
// netlist.v    three of five clk_core flops on the ungated root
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
  wire leaf;
  wire [5:0] q;

  INVx2_ASAP7_75t_R \u_core_clock_mux.u_select_inv  (.A(scan_mode), .Y(core_select));
  AO22x2_ASAP7_75t_R \u_core_clock_mux.u_mux  (.A1(clk_core), .A2(core_select), .B1(clk_scan), .B2(scan_mode), .Y(clk_core_root));
  ICGx2_ASAP7_75t_R \u_rx_gate.u_icg  (.CLK(clk_core_root), .ENA(enable), .SE(scan_en), .GCLK(clk_rx));
  BUFx4_ASAP7_75t_R \cts.rx_0  (.A(clk_rx), .Y(leaf));

  DFFHQNx1_ASAP7_75t_R \u_decoder.stage_0  (.CLK(leaf), .D(data_in), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.stage_1  (.CLK(clk_rx), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.stage_2  (.CLK(clk_core_root), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \u_decoder.stage_3  (.CLK(clk_core_root), .D(q[2]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R \u_config.reg_0  (.CLK(clk_core_root), .D(q[3]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R \u_pm.sync_0  (.CLK(clk_aon), .D(q[4]), .QN(q[5]));
  BUFx2_ASAP7_75t_R \u_out  (.A(q[5]), .Y(data_out));
endmodule
