// ------------------------------------------------------------------
// toliman_fec.sv    port stand-in with two registers left unreset
// ------------------------------------------------------------------

module toliman_fec (
  input  logic         clk_core,
  input  logic         clk_aon,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_aon_n,
  input  logic [639:0] pcs_rx_data,
  input  logic         pcs_rx_valid,
  input  logic         pcs_rx_early,
  output logic [639:0] pcs_tx_data,
  output logic         pcs_tx_valid,
  output logic         pcs_tx_first,
  input  logic         pcs_tx_ready,
  input  logic [639:0] tl_tx_data,
  input  logic         tl_tx_valid,
  input  logic         tl_tx_first,
  input  logic [1:0]   tl_tx_kind,
  output logic         tl_tx_ready,
  output logic         tl_tx_open,
  output logic [11:0]  tl_tx_seq,
  output logic [639:0] tl_rx_data,
  output logic         tl_rx_valid,
  output logic         tl_rx_first,
  output logic         tl_ack_valid,
  output logic [1:0]   tl_ack_kind,
  output logic [11:0]  tl_ack_seq,
  output logic [11:0]  tl_ack_tag,
  output logic         pm_idle,
  input  logic         pm_wake_req,
  output logic         pm_wake_ack,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic [1:0] core_sync;
  logic [1:0] aon_sync;
  logic       core_reset;
  logic       aon_reset;

  always_ff @(posedge clk_core) core_sync <= {core_sync[0], !rst_core_n};
  always_ff @(posedge clk_aon)  aon_sync  <= {aon_sync[0], !rst_aon_n};
  assign core_reset = core_sync[1];
  assign aon_reset  = aon_sync[1];

  // Every output is reset but tl_ack_seq and pm_wake_ack.
  always_ff @(posedge clk_core) begin
    pcs_tx_data <= tl_tx_data;
    tl_rx_data  <= pcs_rx_data;
    tl_ack_seq  <= tl_ack_valid ? tl_tx_seq : tl_ack_seq;
    if (core_reset) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_first <= 1'b0;
      tl_tx_ready  <= 1'b0;
      tl_tx_open   <= 1'b0;
      tl_tx_seq    <= '0;
      tl_rx_valid  <= 1'b0;
      tl_rx_first  <= 1'b0;
      tl_ack_valid <= 1'b0;
      tl_ack_kind  <= 2'd0;
      tl_ack_tag   <= '0;
    end
    else begin
      pcs_tx_valid <= tl_tx_valid && tl_tx_ready;
      pcs_tx_first <= tl_tx_first;
      tl_tx_ready  <= 1'b1;
      tl_tx_open   <= 1'b1;
      tl_rx_valid  <= pcs_rx_valid;
      tl_rx_first  <= pcs_rx_early;
    end
  end

  always_ff @(posedge clk_aon) begin
    pm_idle     <= aon_reset ? 1'b0 : pm_idle;
    pm_wake_ack <= pm_wake_req || pm_wake_ack;
  end

  assign scan_out = '0;

endmodule
