// ------------------------------------------------------------------
// link_config.sv    configuration registers loaded from tl_tx
// ------------------------------------------------------------------

module link_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_load,
  // Bits 15:9 of beat 0 are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0] config_fields,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  window_limit,
  output logic [15:0] retry_timeout,
  output logic [15:0] idle_timer
);

  localparam logic [8:0]  WINDOW_LIMIT_RESET  = 9'd256;
  localparam logic [15:0] RETRY_TIMEOUT_RESET = 16'd2048;
  localparam logic [15:0] IDLE_TIMER_RESET    = 16'd64;

  logic        load_q;
  logic [8:0]  window_field;
  logic [15:0] retry_field;
  logic [15:0] idle_field;

  // The fields are read one cycle after beat 0 moves, from the input
  // register of the replay store next to the tl_tx pins, so no path runs
  // from a north pin across the block to these registers. The load comes
  // from the transfer framing, so a beat 1 that claims to be a first beat
  // of a configuration packet loads nothing.
  always_ff @(posedge clk) begin
    if (reset)
      load_q <= 1'b0;
    else
      load_q <= config_load;
  end

  assign window_field = config_fields[8:0];
  assign retry_field  = config_fields[31:16];
  assign idle_field   = config_fields[47:32];

  // Fields of 0, and a window limit above 256, keep the old value
  always_ff @(posedge clk) begin
    if (reset) begin
      window_limit  <= WINDOW_LIMIT_RESET;
      retry_timeout <= RETRY_TIMEOUT_RESET;
      idle_timer    <= IDLE_TIMER_RESET;
    end
    else if (load_q) begin
      if (window_field != '0 && window_field <= WINDOW_LIMIT_RESET)
        window_limit <= window_field;
      if (retry_field != '0)
        retry_timeout <= retry_field;
      if (idle_field != '0)
        idle_timer <= idle_field;
    end
  end

endmodule
