// ------------------------------------------------------------------
// port_trace.sv    per-cycle record of the block's outputs
// ------------------------------------------------------------------

module port_trace (
  input logic         clk_core,
  input logic         clk_aon,
  input logic [639:0] pcs_tx_data,
  input logic         pcs_tx_valid,
  input logic         pcs_tx_first,
  input logic         tl_tx_ready,
  input logic         tl_tx_open,
  input logic [11:0]  tl_tx_seq,
  input logic [639:0] tl_rx_data,
  input logic         tl_rx_valid,
  input logic         tl_rx_first,
  input logic         tl_ack_valid,
  input logic [1:0]   tl_ack_kind,
  input logic [11:0]  tl_ack_seq,
  input logic [11:0]  tl_ack_tag,
  input logic         pm_idle,
  input logic         pm_wake_ack,
  input logic [31:0]  scan_out
);

  integer file;

  initial begin
    string name;
    if (!$value$plusargs("trace_file=%s", name))
      name = "port_trace.txt";
    file = $fopen(name, "w");
  end

  always @(posedge clk_core)
    $fdisplay(file, "%0t core %b%b %h %b%b%b %h %b%b %h %b %h %h %h",
              $time,
              pcs_tx_valid, pcs_tx_first, pcs_tx_data,
              tl_tx_ready, tl_tx_open, tl_ack_valid, tl_tx_seq,
              tl_rx_valid, tl_rx_first, tl_rx_data,
              tl_ack_kind, tl_ack_seq, tl_ack_tag, scan_out);

  always @(posedge clk_aon)
    $fdisplay(file, "%0t aon %b%b", $time, pm_idle, pm_wake_ack);

endmodule

bind toliman_fec port_trace u_port_trace (.*);
