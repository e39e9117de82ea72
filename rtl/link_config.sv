// ------------------------------------------------------------------
// link_config.sv    configuration registers loaded from tl_tx
// ------------------------------------------------------------------

module link_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        tl_tx_valid,
  input  logic        tl_tx_ready,
  input  logic        tl_tx_first,
  input  logic [1:0]  tl_tx_kind,
  input  logic [8:0]  window_field,
  input  logic [15:0] retry_field,
  input  logic [15:0] idle_field,
  output logic [8:0]  window_limit,
  output logic [15:0] retry_timeout,
  output logic [15:0] idle_timer
);

  localparam logic [1:0]  KIND_CONFIG         = 2'd2;
  localparam logic [8:0]  WINDOW_LIMIT_RESET  = 9'd256;
  localparam logic [15:0] RETRY_TIMEOUT_RESET = 16'd2048;
  localparam logic [15:0] IDLE_TIMER_RESET    = 16'd64;

  logic load;

  assign load = tl_tx_valid && tl_tx_ready && tl_tx_first && (tl_tx_kind == KIND_CONFIG);

  // Fields of 0, and a window limit above 256, keep the old value
  always_ff @(posedge clk) begin
    if (reset) begin
      window_limit  <= WINDOW_LIMIT_RESET;
      retry_timeout <= RETRY_TIMEOUT_RESET;
      idle_timer    <= IDLE_TIMER_RESET;
    end
    else if (load) begin
      if (window_field != '0 && window_field <= WINDOW_LIMIT_RESET)
        window_limit <= window_field;
      if (retry_field != '0)
        retry_timeout <= retry_field;
      if (idle_field != '0)
        idle_timer <= idle_field;
    end
  end

endmodule
