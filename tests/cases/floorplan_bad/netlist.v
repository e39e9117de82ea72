// ------------------------------------------------------------------
// netlist.v    netlist of the broken placement
// ------------------------------------------------------------------

module toliman_fec (clk_core, scan_en, scan_in, scan_out, tl_rx_data, pcs_rx_data, pcs_rx_early);
  input clk_core;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output [600:600] tl_rx_data;
  input [0:0] pcs_rx_data;
  input pcs_rx_early;
  fakeram_256x128 \u_store/g_slice[0].u_bank0/u_sram  ();
  fakeram_256x128 \u_store/g_slice[0].u_bank1/u_sram  ();
  fakeram_256x128 \u_store/g_slice[1].u_bank0/u_sram  ();
  fakeram_256x128 \u_store/g_slice[1].u_bank1/u_sram  ();
  fakeram_256x128 \u_store/g_slice[2].u_bank0/u_sram  ();
  fakeram_256x128 \u_store/g_slice[2].u_bank1/u_sram  ();
  fakeram_256x128 \u_store/g_slice[3].u_bank0/u_sram  ();
  fakeram_256x128 \u_store/g_slice[3].u_bank1/u_sram  ();
  fakeram_256x128 \u_store/g_slice[4].u_bank0/u_sram  ();
  fakeram_256x128 \u_store/g_slice[4].u_bank1/u_sram  ();
  DFFHQNx1_ASAP7_75t_R \u_decoder/in_data_q[0]  ();
  DFFHQNx1_ASAP7_75t_R \u_decoder/in_data_q[1]  ();
  DFFHQNx1_ASAP7_75t_R \u_core_reset_sync/stage1  ();
  DFFHQNx1_ASAP7_75t_R \u_pm/u_wake_sync/stage1  ();
  DFFHQNx1_ASAP7_75t_R \u_pm/u_wake_sync/stage2  ();
  DFFHQNx1_ASAP7_75t_R \u_tx_mux/out_q[0]  ();
endmodule
