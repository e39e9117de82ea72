// ------------------------------------------------------------------
// rx_input.sv    receive input registers and beat framing
// ------------------------------------------------------------------

module rx_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         check_enable,
  input  logic         test_enable,
  input  logic         early_q,
  input  logic [639:0] pcs_rx_data,
  input  logic         pcs_rx_valid,
  output logic [639:0] beat_data,
  output logic         first_beat,
  output logic         last_beat,
  output logic         frame_ok
);

  logic beat_valid;
  logic beat_clk;

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  // The data register loads only in the two beat slots that early_q
  // frames, so the syndrome and CRC trees stay still between codewords.
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (early_q | first_beat),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk)
    beat_data <= pcs_rx_data;

  always_ff @(posedge clk) begin
    beat_valid <= pcs_rx_valid;
    frame_ok   <= pcs_rx_valid & beat_valid;
  end

  // ----------------------------------------------------------------
  // Beat slots
  // ----------------------------------------------------------------

  // An early-valid in the slot of beat 1 is ignored, so the codeword in
  // progress keeps its framing and the stray one is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_beat <= 1'b0;
      last_beat  <= 1'b0;
    end
    else begin
      first_beat <= early_q & ~first_beat;
      last_beat  <= first_beat;
    end
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Immediate assertions in a clocked block, because the Yosys Verilog
  // front end reads no concurrent ones
  always @(posedge clk)
    if (!reset && check_enable)
      early_spacing : assert (!(early_q && $past(early_q)));

endmodule
