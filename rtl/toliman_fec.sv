// ------------------------------------------------------------------
// toliman_fec.sv    RS(128,124) link decoder and retry engine
// ------------------------------------------------------------------

module toliman_fec #(
  parameter int BEAT_SYMBOLS = 64
) (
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
  // scan_in is connected when the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  // ----------------------------------------------------------------
  // Clock roots and resets
  // ----------------------------------------------------------------

  logic clk_core_root;
  logic clk_aon_root;
  logic core_reset;
  logic aon_reset;
  logic aon_reset_core;

  clock_mux u_core_clock_mux (
    .clk_func    (clk_core),
    .clk_test    (clk_scan),
    .select_test (scan_mode),
    .clk_out     (clk_core_root)
  );

  clock_mux u_aon_clock_mux (
    .clk_func    (clk_aon),
    .clk_test    (clk_scan),
    .select_test (scan_mode),
    .clk_out     (clk_aon_root)
  );

  reset_sync u_core_reset_sync (
    .clk     (clk_core_root),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  reset_sync u_aon_reset_sync (
    .clk     (clk_aon_root),
    .reset_n (rst_aon_n),
    .reset   (aon_reset)
  );

  // rst_aon_n seen on the core clock, for the one-time clear of the
  // request tag at power-up
  reset_sync u_aon_reset_core_sync (
    .clk     (clk_core_root),
    .reset_n (rst_aon_n),
    .reset   (aon_reset_core)
  );

  // ----------------------------------------------------------------
  // Gate control and regional gates
  // ----------------------------------------------------------------

  logic        clk_rx;
  logic        clk_replay;
  logic        clk_tx;
  logic        early_q;
  logic        rx_enable;
  logic        transmit_enable;
  logic        closing;
  logic        core_idle;
  logic        wake_held;
  logic        wake_request;
  logic        rx_busy;
  logic        replay_busy;
  logic        tx_busy;
  logic        decoder_busy;
  logic        seq_busy;
  logic        replay_ctrl_busy;
  logic        store_busy;
  logic [8:0]  window_limit;
  logic [15:0] retry_timeout;
  logic [15:0] idle_timer;
  logic [47:0] config_fields;
  logic        config_load;

  assign rx_busy     = decoder_busy || seq_busy;
  assign replay_busy = replay_ctrl_busy || store_busy;

  gate_ctrl u_gate_ctrl (
    .clk             (clk_core_root),
    .reset           (core_reset),
    .check_enable    (rst_core_n),
    .pcs_rx_early    (pcs_rx_early),
    .tl_tx_valid     (tl_tx_valid),
    .wake_request    (wake_request),
    .idle_timer      (idle_timer),
    .rx_busy         (rx_busy),
    .replay_busy     (replay_busy),
    .tx_busy         (tx_busy),
    .early_q         (early_q),
    .rx_enable       (rx_enable),
    .transmit_enable (transmit_enable),
    .closing         (closing),
    .core_idle       (core_idle),
    .wake_held       (wake_held)
  );

  clock_gate u_rx_gate (
    .clk         (clk_core_root),
    .enable      (rx_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_rx)
  );

  clock_gate u_replay_gate (
    .clk         (clk_core_root),
    .enable      (transmit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_replay)
  );

  clock_gate u_tx_gate (
    .clk         (clk_core_root),
    .enable      (transmit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tx)
  );

  link_config u_config (
    .clk           (clk_core_root),
    .reset         (core_reset),
    .config_load   (config_load),
    .config_fields (config_fields),
    .window_limit  (window_limit),
    .retry_timeout (retry_timeout),
    .idle_timer    (idle_timer)
  );

  pm_sideband u_pm (
    .clk          (clk_aon_root),
    .reset        (aon_reset),
    .pm_wake_req  (pm_wake_req),
    .core_idle    (core_idle),
    .wake_held    (wake_held),
    .wake_request (wake_request),
    .pm_idle      (pm_idle),
    .pm_wake_ack  (pm_wake_ack)
  );

  // ----------------------------------------------------------------
  // Receive region
  // ----------------------------------------------------------------

  logic         dec_valid;
  logic         dec_good_code;
  logic [31:0]  dec_crc_residue;
  logic [29:0]  dec_header;
  logic         dec_beat_valid;
  logic         dec_beat_first;
  logic [639:0] dec_beat_data;
  logic         received_ack_valid;
  logic         received_ack_nak;
  logic [11:0]  received_ack_seq;
  logic         waiting;
  logic         init_retry;
  logic [11:0]  next_seq;
  logic [11:0]  oldest_seq;

  decoder #(
    .BEAT_SYMBOLS (BEAT_SYMBOLS)
  ) u_decoder (
    .clk             (clk_rx),
    .reset           (core_reset),
    .check_enable    (rst_core_n),
    .test_enable     (scan_en),
    .early_q         (early_q),
    .pcs_rx_data     (pcs_rx_data),
    .pcs_rx_valid    (pcs_rx_valid),
    .dec_valid       (dec_valid),
    .dec_good_code   (dec_good_code),
    .dec_crc_residue (dec_crc_residue),
    .dec_header      (dec_header),
    .dec_beat_valid  (dec_beat_valid),
    .dec_beat_first  (dec_beat_first),
    .dec_beat_data   (dec_beat_data),
    .busy            (decoder_busy)
  );

  seq_check u_seq_check (
    .clk                (clk_rx),
    .reset              (core_reset),
    .check_enable       (rst_core_n),
    .test_enable        (scan_en),
    .dec_valid          (dec_valid),
    .dec_good_code      (dec_good_code),
    .dec_crc_residue    (dec_crc_residue),
    .dec_header         (dec_header),
    .dec_beat_valid     (dec_beat_valid),
    .dec_beat_first     (dec_beat_first),
    .dec_beat_data      (dec_beat_data),
    .next_seq           (next_seq),
    .oldest_seq         (oldest_seq),
    .init_retry         (init_retry),
    .tag_init           (aon_reset_core),
    .tl_rx_data         (tl_rx_data),
    .tl_rx_valid        (tl_rx_valid),
    .tl_rx_first        (tl_rx_first),
    .tl_ack_valid       (tl_ack_valid),
    .tl_ack_kind        (tl_ack_kind),
    .tl_ack_seq         (tl_ack_seq),
    .tl_ack_tag         (tl_ack_tag),
    .received_ack_valid (received_ack_valid),
    .received_ack_nak   (received_ack_nak),
    .received_ack_seq   (received_ack_seq),
    .waiting            (waiting),
    .busy               (seq_busy)
  );

  // ----------------------------------------------------------------
  // Replay region
  // ----------------------------------------------------------------

  logic         write_enable;
  logic         forward_enable;
  logic         beat_first;
  logic [7:0]   write_slot;
  logic         read_enable;
  logic         read_first;
  logic [7:0]   read_slot;
  logic         send_valid;
  logic         send_first;
  logic [639:0] send_data;
  logic         taken;

  replay_ctrl u_replay_ctrl (
    .clk                (clk_replay),
    .reset              (core_reset),
    .check_enable       (rst_core_n),
    .tl_tx_valid        (tl_tx_valid),
    .tl_tx_first        (tl_tx_first),
    .tl_tx_kind         (tl_tx_kind),
    .tl_tx_ready        (tl_tx_ready),
    .tl_tx_open         (tl_tx_open),
    .tl_tx_seq          (tl_tx_seq),
    .window_limit       (window_limit),
    .retry_timeout      (retry_timeout),
    .closing            (closing),
    .waiting            (waiting),
    .tl_ack_valid       (tl_ack_valid),
    .received_ack_valid (received_ack_valid),
    .received_ack_nak   (received_ack_nak),
    .received_ack_seq   (received_ack_seq),
    .taken              (taken),
    .write_enable       (write_enable),
    .forward_enable     (forward_enable),
    .beat_first         (beat_first),
    .write_slot         (write_slot),
    .read_enable        (read_enable),
    .read_first         (read_first),
    .read_slot          (read_slot),
    .next_seq           (next_seq),
    .oldest_seq         (oldest_seq),
    .init_retry         (init_retry),
    .config_load        (config_load),
    .busy               (replay_ctrl_busy)
  );

  replay_store u_store (
    .clk            (clk_replay),
    .reset          (core_reset),
    .check_enable   (rst_core_n),
    .tl_tx_data     (tl_tx_data),
    .write_enable   (write_enable),
    .forward_enable (forward_enable),
    .beat_first     (beat_first),
    .write_slot     (write_slot),
    .read_enable    (read_enable),
    .read_first     (read_first),
    .read_slot      (read_slot),
    .send_valid     (send_valid),
    .send_first     (send_first),
    .send_data      (send_data),
    .config_fields  (config_fields),
    .busy           (store_busy)
  );

  // ----------------------------------------------------------------
  // Transmit region
  // ----------------------------------------------------------------

  tx_mux u_tx_mux (
    .clk          (clk_tx),
    .reset        (core_reset),
    .check_enable (rst_core_n),
    .test_enable  (scan_en),
    .send_valid   (send_valid),
    .send_first   (send_first),
    .send_data    (send_data),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_first (pcs_tx_first),
    .pcs_tx_data  (pcs_tx_data),
    .taken        (taken),
    .busy         (tx_busy)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // Checks stay off while the reset pin is low, and so before the first
  // reset has acted, because the registers start from any value.
  assert property (@(posedge clk_core_root) disable iff (core_reset || !rst_core_n) transmit_enable || !tl_tx_ready)
    else $error("tl_tx_ready high while the replay gate is closed");

endmodule
