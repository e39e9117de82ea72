// ------------------------------------------------------------------
// pm_sideband.sv    power-state handshake on clk_aon
// ------------------------------------------------------------------

module pm_sideband (
  input  logic clk,
  input  logic reset,
  input  logic pm_wake_req,
  input  logic core_idle,
  input  logic wake_held,
  output logic wake_request,
  output logic pm_idle,
  output logic pm_wake_ack
);

  logic wake_request_q;
  logic idle_sync;
  logic held_sync;
  logic pm_idle_q;
  logic pm_wake_ack_q;

  // Core status into clk_aon
  sync_2ff u_idle_sync (
    .clk (clk),
    .d   (core_idle),
    .q   (idle_sync)
  );

  sync_2ff u_held_sync (
    .clk (clk),
    .d   (wake_held),
    .q   (held_sync)
  );

  // The acknowledgment also needs the local request, so it falls one
  // cycle after the request and never rises on a stale held state left
  // over from before a reset of clk_aon.
  always_ff @(posedge clk) begin
    if (reset) begin
      wake_request_q <= 1'b0;
      pm_idle_q      <= 1'b0;
      pm_wake_ack_q  <= 1'b0;
    end
    else begin
      wake_request_q <= pm_wake_req;
      pm_idle_q      <= idle_sync;
      pm_wake_ack_q  <= wake_request_q && held_sync;
    end
  end

  assign wake_request = wake_request_q;
  assign pm_idle      = pm_idle_q;
  assign pm_wake_ack  = pm_wake_ack_q;

endmodule
