// ------------------------------------------------------------------
// gate_ctrl.sv    regional clock gate enables and idle timer
// ------------------------------------------------------------------

module gate_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        check_enable,
  input  logic        pcs_rx_early,
  input  logic        tl_tx_valid,
  input  logic        wake_request,
  input  logic [15:0] idle_timer,
  input  logic        rx_busy,
  input  logic        replay_busy,
  input  logic        tx_busy,
  output logic        early_q,
  output logic        rx_enable,
  output logic        transmit_enable,
  output logic        closing,
  output logic        core_idle,
  output logic        wake_held
);

  logic        tx_valid_q;
  logic        wake_sync;
  logic        rx_open_q;
  logic        transmit_open_q;
  logic        drain_q;
  logic [15:0] idle_left;
  logic        work;
  logic        any_open;
  logic        timer_reached;
  logic        core_idle_q;
  logic        wake_held_q;

  // Wake request from clk_aon
  sync_2ff u_wake_sync (
    .clk (clk),
    .d   (wake_request),
    .q   (wake_sync)
  );

  // Idle count
  // The count runs down from the idle timer, so the close decision is a
  // zero test and not a compare.
  assign work          = rx_busy || replay_busy || tx_busy || early_q || tx_valid_q || wake_sync;
  assign any_open      = rx_open_q || transmit_open_q;
  assign timer_reached = idle_left[15:1] == '0;

  // The close is cancelled if work appears in the drain cycle. The
  // regions use closing to drop their outputs at the same edge at which
  // the open registers fall.
  assign closing = drain_q && !work;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_q         <= 1'b0;
      tx_valid_q      <= 1'b0;
      idle_left       <= idle_timer;
      drain_q         <= 1'b0;
      rx_open_q       <= 1'b1;
      transmit_open_q <= 1'b1;
      core_idle_q     <= 1'b0;
      wake_held_q     <= 1'b0;
    end
    else begin
      early_q         <= pcs_rx_early;
      tx_valid_q      <= tl_tx_valid;
      if (work)
        idle_left <= idle_timer;
      else if (idle_left != '0)
        idle_left <= idle_left - 16'd1;
      drain_q         <= !work && any_open && !drain_q && timer_reached;
      rx_open_q       <= (rx_open_q && !closing) || early_q || wake_sync;
      transmit_open_q <= (transmit_open_q && !closing) || tx_valid_q || wake_sync;
      core_idle_q     <= !rx_enable && !transmit_enable;
      wake_held_q     <= wake_sync;
    end
  end

  // Gate enables
  // The registered requests act on the enable directly, so the gate
  // passes the edge right after the one that captured the request.
  assign rx_enable       = rx_open_q || early_q;
  assign transmit_enable = transmit_open_q || tx_valid_q;

  assign core_idle = core_idle_q;
  assign wake_held = wake_held_q;

  // Checks
  assert property (@(posedge clk) disable iff (reset || !check_enable) transmit_open_q || !$past(transmit_open_q) || $past(closing))
    else $error("transmit gate closed without a drain cycle");
  assert property (@(posedge clk) disable iff (reset || !check_enable) rx_open_q || !$past(rx_open_q) || $past(closing))
    else $error("rx gate closed without a drain cycle");

endmodule
