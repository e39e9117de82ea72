// ------------------------------------------------------------------
// netlist.v    two scan chains, the second skipping its middle flop
// ------------------------------------------------------------------

module toliman_fec (clk_core, clk_scan, scan_mode, scan_en, data_in, scan_in, scan_out);
  input clk_core;
  input clk_scan;
  input scan_mode;
  input scan_en;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire core_select;
  wire clk_core_root;
  wire clk_rx;
  wire [5:0] q;
  wire chain0_in;

  INVx2_ASAP7_75t_R \u_core_clock_mux.u_select_inv  (.A(scan_mode), .Y(core_select));
  AO22x2_ASAP7_75t_R \u_core_clock_mux.u_mux  (.A1(clk_core), .A2(core_select), .B1(clk_scan), .B2(scan_mode), .Y(clk_core_root));
  ICGx2_ASAP7_75t_R \u_rx_gate.u_icg  (.CLK(clk_core_root), .ENA(data_in), .SE(scan_en), .GCLK(clk_rx));

  // chain 0, with an inverter on its way in
  INVx1_ASAP7_75t_R \scan_in_inv_0  (.A(scan_in[0]), .Y(chain0_in));
  SDFHx1_ASAP7_75t_R \u_decoder.stage_0  (.CLK(clk_rx), .D(data_in), .SE(scan_en), .SI(chain0_in), .QN(q[0]));
  SDFHx1_ASAP7_75t_R \u_decoder.stage_1  (.CLK(clk_rx), .D(q[0]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \u_decoder.stage_2  (.CLK(clk_core_root), .D(q[1]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  AND2x2_ASAP7_75t_R \scan_out_gate_0  (.A(q[2]), .B(scan_en), .Y(scan_out[0]));

  // chain 1: stage_4 takes scan_in[1] where the list has stage_3
  SDFHx1_ASAP7_75t_R \u_store.stage_3  (.CLK(clk_rx), .D(q[2]), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R \u_store.stage_4  (.CLK(clk_rx), .D(q[3]), .SE(scan_en), .SI(scan_in[1]), .QN(q[4]));
  SDFHx1_ASAP7_75t_R \u_store.stage_5  (.CLK(clk_rx), .D(q[4]), .SE(scan_en), .SI(q[4]), .QN(q[5]));
  AND2x2_ASAP7_75t_R \scan_out_gate_1  (.A(q[5]), .B(scan_en), .Y(scan_out[1]));
endmodule
